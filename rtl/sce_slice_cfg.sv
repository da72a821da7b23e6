// Configuration target and register map of one slice.
module sce_slice_cfg #(parameter int XBAR_REACH = 64) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         table_locked,    // the sequencer runs
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         signature,
  output logic         halt_enable,
  output logic [3:0]   loop_first,
  output logic [3:0]   loop_last,
  output logic [3:0]   loop_end,
  output logic [23:0]  passes,
  output logic [31:0]  misr_poly,
  output logic [31:0]  misr_seed,
  output logic [351:0] step_table,
  output logic [383:0] load_map,
  output logic [383:0] unload_map,
  output logic         clear_sticky,
  output logic         load_seed,
  output logic [63:0]  chain_disable,
  input  logic         status_idle,
  input  logic         status_busy,
  input  logic         status_halt,
  input  logic         status_link_up,
  input  logic         event_orphan,
  input  logic         event_overflow,
  input  logic         event_tag,
  input  logic         event_record_drop,
  input  logic [31:0]  misr,
  input  logic [63:0]  sticky
);
  localparam int MAP_BITS = $clog2(XBAR_REACH);

  // ACCESS REGISTER
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= cfg_we;
    access_address <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // DECODE
  // Word offsets: 0 to 9 control and status, 16 to 31 steps, 64 to 127 load
  // map, 128 to 191 unload map.
  logic write_now;
  logic control_window;
  logic step_window;
  logic load_window;
  logic unload_window;

  assign write_now = access_valid && access_write;
  assign control_window = access_address[9:4] == 6'd0;
  assign step_window = access_address[9:4] == 6'd1;
  assign load_window = access_address[9:6] == 4'd1;
  assign unload_window = access_address[9:6] == 4'd2;

  // One-hot of the word within a window, shared by the map and step
  // registers for their writes and their read-back.
  logic [63:0] word_select;

  for (genvar w = 0; w < 64; w++) begin : g_word
    assign word_select[w] = access_address[5:0] == 6'(w);
  end

  logic write_control;
  logic write_loop;
  logic write_passes;
  logic write_poly;
  logic write_seed;
  logic write_command;

  // A run reads the step table, LOOP and PASSES live, and its counts come
  // from their values at the start, so writes of them are ignored while the
  // sequencer runs. Every slice takes a write in the same clock and runs in
  // lockstep, so every slice ignores the same writes.
  logic write_table;

  assign write_table = write_now && !table_locked;

  assign write_control = write_now && control_window && access_address[3:0] == 4'd0;
  assign write_loop = write_table && control_window && access_address[3:0] == 4'd2;
  assign write_passes = write_table && control_window && access_address[3:0] == 4'd3;
  assign write_poly = write_now && control_window && access_address[3:0] == 4'd4;
  assign write_seed = write_now && control_window && access_address[3:0] == 4'd5;
  assign write_command = write_now && control_window && access_address[3:0] == 4'd7;

  assign clear_sticky = write_command && access_data[0];
  assign load_seed = write_command && access_data[1];

  logic clear_errors;

  assign clear_errors = write_command && access_data[2];

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      signature <= 1'b0;
      halt_enable <= 1'b0;
      loop_first <= 4'd0;
      loop_last <= 4'd0;
      loop_end <= 4'd0;
      passes <= 24'd0;
      misr_poly <= 32'h04C11DB7;
      misr_seed <= 32'hFFFFFFFF;
    end else begin
      if (write_control) begin
        signature <= access_data[0];
        halt_enable <= access_data[1];
      end
      if (write_loop) begin
        loop_first <= access_data[3:0];
        loop_last <= access_data[11:8];
        loop_end <= access_data[19:16];
      end
      if (write_passes) begin
        passes <= access_data[23:0];
      end
      if (write_poly) begin
        misr_poly <= access_data;
      end
      if (write_seed) begin
        misr_seed <= access_data;
      end
    end
  end

  // ERRORS
  // An event in the same clock as clear_errors still sets its bit.
  logic [3:0] errors;
  logic [3:0] error_events;

  assign error_events = {event_record_drop, event_tag, event_overflow, event_orphan};

  always_ff @(posedge clk) begin
    if (reset) begin
      errors <= 4'd0;
    end else if (clear_errors) begin
      errors <= error_events;
    end else begin
      errors <= errors | error_events;
    end
  end

  // STEP TABLE AND MAPS
  // Every register has its own clock gate, opened by its write and by reset,
  // so its flops need no hold mux. The flops hold the complement, because the
  // library flop has only an inverted output.
  logic [21:0]         step_data;
  logic [MAP_BITS-1:0] map_data;

  assign step_data = {access_data[23:20], access_data[17:0]} & {22{!reset}};
  assign map_data = access_data[MAP_BITS-1:0] & {MAP_BITS{!reset}};

  logic [21:0] steps [16];

  for (genvar i = 0; i < 16; i++) begin : g_step
    logic        step_clk;
    logic [21:0] step_inverted;

    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (write_table && step_window && word_select[16+i])),
      .test_enable (test_enable),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
      step_inverted <= ~step_data;
    end

    assign steps[i] = ~step_inverted;
    assign step_table[22*i +: 22] = ~step_inverted;
  end

  logic [MAP_BITS-1:0] load_offset [64];
  logic [MAP_BITS-1:0] unload_offset [64];

  for (genvar c = 0; c < 64; c++) begin : g_map
    logic                load_clk;
    logic                unload_clk;
    logic [MAP_BITS-1:0] load_inverted;
    logic [MAP_BITS-1:0] unload_inverted;

    sce_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (reset || (write_now && load_window && word_select[c])),
      .test_enable (test_enable),
      .gated_clk   (load_clk)
    );

    sce_clock_gate u_unload_gate (
      .clk         (clk),
      .enable      (reset || (write_now && unload_window && word_select[c])),
      .test_enable (test_enable),
      .gated_clk   (unload_clk)
    );

    always_ff @(posedge load_clk) begin
      load_inverted <= ~map_data;
    end

    always_ff @(posedge unload_clk) begin
      unload_inverted <= ~map_data;
    end

    assign load_offset[c] = ~load_inverted;
    assign unload_offset[c] = ~unload_inverted;
    assign load_map[6*c +: 6] = 6'(~load_inverted);
    assign unload_map[6*c +: 6] = 6'(~unload_inverted);
  end

  // COMPARE DISABLE
  // These registers gate their own data and clocks, so that they add no load
  // to the nets of the step and map registers.
  logic [31:0] disable_data;

  assign disable_data = access_data & {32{!reset}};

  for (genvar h = 0; h < 2; h++) begin : g_disable
    logic        disable_clk;
    logic [31:0] disable_inverted;

    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (write_now && control_window && access_address[3:0] == 4'(10 + h))),
      .test_enable (test_enable),
      .gated_clk   (disable_clk)
    );

    always_ff @(posedge disable_clk) begin
      disable_inverted <= ~disable_data;
    end

    assign chain_disable[32*h +: 32] = ~disable_inverted;
  end

  // READ
  logic [31:0] control_value;
  logic [21:0] step_value;
  logic [MAP_BITS-1:0] load_value;
  logic [MAP_BITS-1:0] unload_value;
  logic [31:0] read_value;

  always_comb begin
    case (access_address[3:0])
      4'd0: control_value = {30'd0, halt_enable, signature};
      4'd1: control_value = {24'd0, errors, status_link_up, status_halt, status_busy, status_idle};
      4'd2: control_value = {12'd0, loop_end, 4'd0, loop_last, 4'd0, loop_first};
      4'd3: control_value = {8'd0, passes};
      4'd4: control_value = misr_poly;
      4'd5: control_value = misr_seed;
      4'd6: control_value = misr;
      4'd8: control_value = sticky[31:0];
      4'd9: control_value = sticky[63:32];
      4'd10: control_value = chain_disable[31:0];
      4'd11: control_value = chain_disable[63:32];
      default: control_value = 32'd0;
    endcase
  end

  // Read-back is an AND-OR of the one-hot word select, because the cell list
  // has no multiplexer and a binary tree costs two cells per input.
  always_comb begin
    step_value = '0;
    for (int i = 0; i < 16; i++) begin
      step_value = step_value | (steps[i] & {22{word_select[16+i]}});
    end
  end

  always_comb begin
    load_value = '0;
    unload_value = '0;
    for (int c = 0; c < 64; c++) begin
      load_value = load_value | (load_offset[c] & {MAP_BITS{word_select[c]}});
      unload_value = unload_value | (unload_offset[c] & {MAP_BITS{word_select[c]}});
    end
  end

  always_comb begin
    if (control_window) begin
      read_value = control_value;
    end else if (step_window) begin
      read_value = {8'd0, step_value[21:18], 2'd0, step_value[17:0]};
    end else if (load_window) begin
      read_value = 32'(load_value);
    end else if (unload_window) begin
      read_value = 32'(unload_value);
    end else begin
      read_value = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rdata <= 32'd0;
    end else if (access_valid && !access_write) begin
      cfg_rdata <= read_value;
    end else begin
      cfg_rdata <= 32'd0;
    end
  end
endmodule
