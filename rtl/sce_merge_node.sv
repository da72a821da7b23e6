// Round-robin merge of two fail-record streams with a two-entry skid buffer.
module sce_merge_node #(
  parameter int NUMBER_BIT = 5     // slice-number bit written at this level
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         west_valid,
  input  logic [127:0] west_data,
  output logic         west_ready,
  input  logic         east_valid,
  input  logic [127:0] east_data,
  output logic         east_ready,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         grant_east;

  // PUSH AND POP
  // At most one ready is high, so the ready register also selects the input.
  logic         push;
  logic         pop;
  logic [127:0] incoming;

  assign push = (west_valid && west_ready) || (east_valid && east_ready);
  assign pop = out_valid && out_ready;

  always_comb begin
    incoming = east_ready ? east_data : west_data;
    incoming[NUMBER_BIT] = east_ready;
  end

  // BUFFER
  logic head_load;
  logic skid_load;
  logic skid_valid_next;

  assign head_load = push && (!out_valid || pop);
  assign skid_load = push && out_valid && !pop;
  assign skid_valid_next = out_valid && !pop && (skid_valid || push);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= skid_valid || push || (out_valid && !pop);
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && skid_valid) begin
      out_data <= skid_data;
    end else if (head_load) begin
      out_data <= incoming;
    end
    if (skid_load) begin
      skid_data <= incoming;
    end
  end

  // ROUND ROBIN
  // An input that is valid and not taken this clock is still valid in the
  // next, so the grant moves to it. Two waiting inputs keep the grant.
  logic west_waiting;
  logic east_waiting;
  logic grant_east_next;

  assign west_waiting = west_valid && !west_ready;
  assign east_waiting = east_valid && !east_ready;

  always_comb begin
    grant_east_next = grant_east;
    if (west_waiting && !east_waiting) begin
      grant_east_next = 1'b0;
    end
    if (east_waiting && !west_waiting) begin
      grant_east_next = 1'b1;
    end
  end

  // REGISTERED READY
  // A ready is only given while the skid entry will be free, which leaves
  // room for the one record that can arrive before the ready falls.
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_east <= 1'b0;
      west_ready <= 1'b0;
      east_ready <= 1'b0;
    end else begin
      grant_east <= grant_east_next;
      west_ready <= !skid_valid_next && !grant_east_next;
      east_ready <= !skid_valid_next && grant_east_next;
    end
  end

endmodule
