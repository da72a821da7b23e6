// One pattern stream: SRAM FIFO, credits and decompressor.
module sce_stream (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,
  input  logic        link_up,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        credit,
  output logic        overflow,
  output logic [63:0] slice_data,
  output logic [3:0]  slice_count,
  input  logic        slice_pop
);

  logic        clear;
  logic        read_request;
  logic        read_issue;
  logic [63:0] read_data;

  assign clear = reset | flush;

  sce_stream_fifo u_fifo (
    .clk          (clk),
    .clear        (clear),
    .link_up      (link_up),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .read_request (read_request),
    .read_issue   (read_issue),
    .read_data    (read_data),
    .credit       (credit),
    .overflow     (overflow)
  );

  sce_decompressor u_decompressor (
    .clk          (clk),
    .clear        (clear),
    .read_request (read_request),
    .read_issue   (read_issue),
    .read_data    (read_data),
    .slice_data   (slice_data),
    .slice_count  (slice_count),
    .slice_pop    (slice_pop)
  );

endmodule
