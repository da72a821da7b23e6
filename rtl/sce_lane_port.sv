// Port registers of one ingress lane and its credit return.
module sce_lane_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        pat_valid,
  input  logic [1:0]  pat_stream,
  input  logic [63:0] pat_data,
  output logic [2:0]  pat_credit,
  output logic        lane_valid,
  output logic [1:0]  lane_stream,
  output logic [63:0] lane_data,
  input  logic [2:0]  lane_credit
);

  // INGRESS WORD
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= pat_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_stream <= pat_stream;
    lane_data <= pat_data;
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (reset) begin
      pat_credit <= 3'b000;
    end else begin
      pat_credit <= lane_credit;
    end
  end

endmodule
