// Lane port registers that steer each word to its stream FIFO.
module sce_ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic        link_up,
  input  logic        lane_valid,
  input  logic [1:0]  lane_stream,
  input  logic [63:0] lane_data,
  output logic [2:0]  write_valid,
  output logic [63:0] write_data,
  output logic        tag_error
);

  logic accept;

  assign accept = lane_valid & link_up;

  // STREAM DECODE
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
      tag_error <= 1'b0;
    end else begin
      write_valid[0] <= accept & (lane_stream == 2'd0);
      write_valid[1] <= accept & (lane_stream == 2'd1);
      write_valid[2] <= accept & (lane_stream == 2'd2);
      tag_error <= accept & (lane_stream == 2'd3);
    end
  end

  // DATA PORT REGISTER
  always_ff @(posedge clk) begin
    write_data <= lane_data;
  end

endmodule
