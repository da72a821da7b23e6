// Run control at the centre of the spine: start, flush, advance and the top registers.
module sce_run_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_in_reset,
  input  logic        run_start,
  output logic        run_busy,
  output logic        run_halted,
  input  logic        pat_source_ready,
  output logic        pat_engine_ready,
  input  logic [7:0]  ctl_ready,
  input  logic [7:0]  ctl_halt_req,
  input  logic [7:0]  ctl_idle,
  input  logic [7:0]  ctl_busy,
  input  logic [7:0]  ctl_link_up,
  output logic        ctl_start,
  output logic        ctl_flush,
  output logic        ctl_advance,
  output logic        ctl_source_ready,
  input  logic        top_req,
  input  logic        top_we,
  input  logic [9:0]  top_addr,
  input  logic [31:0] top_wdata,
  output logic [31:0] top_rdata
);

  localparam logic [31:0] IDENTIFIER = 32'h5CE00001;

  localparam logic [9:0] ADDRESS_ID = 10'd0;
  localparam logic [9:0] ADDRESS_COMMAND = 10'd1;
  localparam logic [9:0] ADDRESS_STATUS = 10'd2;
  localparam logic [9:0] ADDRESS_TEST_CYCLE = 10'd3;

  // Clocks after a start or a flush in which the slice flags still show the
  // state from before it: the broadcast register, the slice's own input and
  // flag registers, and the flag registers here, with margin.
  localparam logic [2:0] SETTLE_CLOCKS = 3'd7;

  // PORT REGISTERS
  logic start_port;
  logic source_ready_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_port <= 1'b0;
      source_ready_port <= 1'b0;
    end else begin
      start_port <= run_start;
      source_ready_port <= pat_source_ready;
    end
  end

  // SLICE FLAGS
  logic       all_idle;
  logic       any_busy;
  logic [7:0] halt_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      all_idle <= 1'b0;
      any_busy <= 1'b0;
      halt_request <= '0;
      pat_engine_ready <= 1'b0;
    end else begin
      all_idle <= &ctl_idle;
      any_busy <= |ctl_busy;
      halt_request <= ctl_halt_req;
      pat_engine_ready <= &ctl_link_up;
    end
  end

  // COMMANDS
  logic command_write;
  logic command_start;
  logic command_flush;
  logic command_clear;

  assign command_write = top_req && top_we && (top_addr == ADDRESS_COMMAND);
  assign command_start = command_write && top_wdata[0];
  assign command_flush = command_write && top_wdata[1];
  assign command_clear = command_write && top_wdata[2];

  // FLUSH
  logic source_fall;
  logic flush_request;

  assign source_fall = ctl_source_ready && !source_ready_port;
  assign flush_request = command_flush || source_fall;

  // START
  logic [2:0] settle_count;
  logic       settling;
  logic       start_request;
  logic       start_accept;
  logic       start_ignored;

  assign settling = settle_count != 3'd0;
  assign start_request = start_port || command_start;
  assign start_accept = start_request && !run_busy && !run_halted && all_idle && pat_engine_ready && !settling && !core_in_reset && !flush_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= 3'd0;
      start_ignored <= 1'b0;
    end else begin
      if (start_accept || flush_request) begin
        settle_count <= SETTLE_CLOCKS;
      end else if (settling) begin
        settle_count <= settle_count - 3'd1;
      end
      start_ignored <= (start_ignored && !command_clear) || (start_request && !start_accept);
    end
  end

  // BROADCAST
  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_start <= 1'b0;
      ctl_flush <= 1'b0;
      ctl_source_ready <= 1'b0;
    end else begin
      ctl_start <= start_accept;
      ctl_flush <= flush_request;
      ctl_source_ready <= source_ready_port;
    end
  end

  // RUN STATE
  // A halt request seen outside the settle window halts the strip also
  // when it comes after the slices have dropped busy.
  logic halt_seen;
  logic run_done;

  assign halt_seen = (halt_request != 8'd0) && !settling;
  assign run_done = run_busy && !settling && !any_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_busy <= 1'b0;
      run_halted <= 1'b0;
    end else begin
      if (flush_request) begin
        run_busy <= 1'b0;
        run_halted <= 1'b0;
      end else if (start_accept) begin
        run_busy <= 1'b1;
      end else if (halt_seen) begin
        run_busy <= 1'b0;
        run_halted <= 1'b1;
      end else if (run_done) begin
        run_busy <= 1'b0;
      end
    end
  end

  // ADVANCE
  // The raw halt requests clear the advance at this register, one stage
  // after the slices' own request registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_advance <= 1'b0;
    end else begin
      ctl_advance <= run_busy && !flush_request && (&ctl_ready) && !(|ctl_halt_req);
    end
  end

  // TEST CYCLE
  logic [31:0] test_cycle;

  always_ff @(posedge clk) begin
    if (reset) begin
      test_cycle <= '0;
    end else if (start_accept) begin
      test_cycle <= '0;
    end else if (ctl_advance) begin
      test_cycle <= test_cycle + 32'd1;
    end
  end

  // REGISTER READ
  logic [31:0] status;

  assign status = {16'd0, halt_request, 2'd0, start_ignored, source_ready_port, pat_engine_ready, all_idle, run_halted, run_busy};

  always_ff @(posedge clk) begin
    top_rdata <= '0;
    if (top_req && !top_we) begin
      case (top_addr)
        ADDRESS_ID: top_rdata <= IDENTIFIER;
        ADDRESS_STATUS: top_rdata <= status;
        ADDRESS_TEST_CYCLE: top_rdata <= test_cycle;
        default: top_rdata <= '0;
      endcase
    end
  end

endmodule
