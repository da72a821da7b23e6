// Alignment FIFO that holds each shift's expected and mask slices until its unload word returns.
module sce_align_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,
  input  logic        test_enable,
  input  logic        write_valid,
  input  logic [63:0] write_expected,
  input  logic [63:0] write_mask,
  input  logic [23:0] write_pattern,
  input  logic [31:0] write_cycle,
  input  logic        read_valid,
  output logic [63:0] read_expected,   // registered, loaded by read_valid
  output logic [63:0] read_mask,
  output logic [23:0] read_pattern,
  output logic [31:0] read_cycle,
  output logic [4:0]  count
);
  localparam int DEPTH = 16;
  localparam int WIDTH = 184;

  logic [WIDTH-1:0] write_word;

  assign write_word = {write_cycle, write_pattern, write_mask, write_expected};

  // POINTERS
  // Both pointers are one-hot, so an entry's clock enable and its read
  // select each come from one register bit.
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= 5'd0;
    end else begin
      if (write_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (read_valid) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + 5'(write_valid) - 5'(read_valid);
    end
  end

  // STORAGE
  // Every entry has its own clock gate, so a write needs no hold mux. The
  // read select masks each entry where it is stored, and the masked words
  // are ORed into the head register.
  logic [DEPTH-1:0][WIDTH-1:0] masked;
  logic [WIDTH-1:0]            read_word;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_select[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_word;
    end

    assign masked[i] = entry & {WIDTH{read_select[i]}};
  end

  always_comb begin
    read_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_word = read_word | masked[i];
    end
  end

  // HEAD REGISTER
  // The head holds the complement of the entry. The library flop has only an
  // inverted output, so a true register at the ports would cost an inverter
  // per bit.
  logic             head_clk;
  logic [WIDTH-1:0] head_inverted;

  sce_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_inverted <= ~read_word;
  end

  assign {read_cycle, read_pattern, read_mask, read_expected} = ~head_inverted;

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (reset) !(write_valid && count == 5'(DEPTH)));
  no_compare_without_entry: assert property (@(posedge clk) disable iff (reset) !(read_valid && count == 5'd0));
endmodule
