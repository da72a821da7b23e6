// Alignment FIFO that holds each shift's expected and mask slices until its unload word returns.
module sce_align_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,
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

  logic [63:0] expected_entry [DEPTH];
  logic [63:0] mask_entry [DEPTH];
  logic [23:0] pattern_entry [DEPTH];
  logic [31:0] cycle_entry [DEPTH];

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (read_valid) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(write_valid) - 5'(read_valid);
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (write_valid) begin
      expected_entry[write_pointer] <= write_expected;
      mask_entry[write_pointer] <= write_mask;
      pattern_entry[write_pointer] <= write_pattern;
      cycle_entry[write_pointer] <= write_cycle;
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_expected <= expected_entry[read_pointer];
      read_mask <= mask_entry[read_pointer];
      read_pattern <= pattern_entry[read_pointer];
      read_cycle <= cycle_entry[read_pointer];
    end
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (reset) !(write_valid && count == 5'(DEPTH)));
  no_compare_without_entry: assert property (@(posedge clk) disable iff (reset) !(read_valid && count == 5'd0));
endmodule
