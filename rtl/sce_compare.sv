// Masked compare of unload words, sticky fail bits and signature register.
module sce_compare (
  input  logic        clk,              // unload-side gated clock
  input  logic        reset,
  input  logic        start,
  input  logic        flush,
  input  logic        signature,
  input  logic        clear_sticky,
  input  logic        load_seed,
  input  logic [31:0] misr_poly,
  input  logic [31:0] misr_seed,
  input  logic        unload_valid,
  input  logic [63:0] unload,           // logical chain order
  input  logic [63:0] expected,
  input  logic [63:0] mask,
  input  logic [63:0] chain_disable,
  input  logic [23:0] pattern,
  input  logic [31:0] cycle,
  output logic        compare_valid,
  output logic        compare_fail,     // compare_valid and a non-zero fail vector
  output logic [63:0] fail,
  output logic [23:0] fail_pattern,
  output logic [31:0] fail_cycle,
  output logic [63:0] sticky,
  output logic [31:0] misr
);
  logic        compare_now;
  logic        compress_now;
  logic [63:0] ignore;
  logic [63:0] fail_vector;
  logic [63:0] masked;
  logic [31:0] folded;
  logic [31:0] misr_next;

  assign compare_now = unload_valid && !flush && !signature;
  assign compress_now = unload_valid && !flush && signature;
  assign ignore = mask | chain_disable;
  assign fail_vector = (unload ^ expected) & ~ignore;

  assign masked = unload & ~ignore;
  assign folded = masked[31:0] ^ masked[63:32];
  assign misr_next = {misr[30:0], 1'b0} ^ (misr[31] ? misr_poly : 32'd0) ^ folded;

  // FAIL VECTOR
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      compare_fail <= 1'b0;
    end else begin
      compare_valid <= unload_valid && !flush;
      compare_fail <= compare_now && (fail_vector != 64'd0);
    end
  end

  always_ff @(posedge clk) begin
    fail <= fail_vector;
    fail_pattern <= pattern;
    fail_cycle <= cycle;
  end

  // STICKY BITS
  // A fail in the same clock as a clear still sets its bit.
  always_ff @(posedge clk) begin
    if (reset) begin
      sticky <= 64'd0;
    end else if (start || clear_sticky) begin
      sticky <= compare_fail ? fail : 64'd0;
    end else if (compare_fail) begin
      sticky <= sticky | fail;
    end
  end

  // SIGNATURE
  always_ff @(posedge clk) begin
    if (reset) begin
      misr <= 32'hFFFFFFFF;
    end else if (start || load_seed) begin
      misr <= misr_seed;
    end else if (compress_now) begin
      misr <= misr_next;
    end
  end
endmodule
