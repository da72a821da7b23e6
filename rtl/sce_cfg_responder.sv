// Core-side end of the APB handshake that performs each access on the configuration bus.
module sce_cfg_responder (
  input  logic        clk,
  input  logic        reset,           // APB reset, synchronized to core_clk
  input  logic        core_in_reset,   // top or any slice held in reset
  input  logic        request,         // apb_clk domain
  input  logic        held_read,       // apb_clk domain, held while request is high
  input  logic        held_write,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic        issue,
  input  logic [31:0] read_data
);

  // Stage 0 is loaded at the issue edge and the data of slice 7 reaches the
  // west end eight clocks later: three request stages, two clocks in the
  // slice and three return stages.
  localparam logic [3:0] ROUND_TRIP = 4'd8;

  logic request_seen;

  sce_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // ARMING
  // After its reset the responder takes a request only once it has seen the
  // request low. The APB slave leaves reset later than the responder and
  // holds its request until then, and that request may be one that was
  // already performed.
  logic armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // ACCESS
  logic       waiting;
  logic       reading;
  logic [3:0] wait_count;
  logic       accept;
  logic       refuse;
  logic       complete;

  assign accept = !reset && armed && request_seen && !acknowledge && !waiting && !core_in_reset;
  assign refuse = !reset && armed && request_seen && !acknowledge && !waiting && core_in_reset;
  assign complete = waiting && (wait_count == 4'd0);
  assign issue = accept && (held_read || held_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
    end else begin
      if (accept) begin
        waiting <= 1'b1;
        response_error <= 1'b0;
      end
      if (complete) begin
        waiting <= 1'b0;
        acknowledge <= 1'b1;
      end
      if (refuse) begin
        acknowledge <= 1'b1;
        response_error <= 1'b1;
      end
      if (waiting && core_in_reset) begin
        response_error <= 1'b1;
      end
      if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      reading <= held_read;
      wait_count <= ROUND_TRIP;
    end else if (waiting) begin
      wait_count <= wait_count - 4'd1;
    end
  end

  // READ DATA
  // Read data is gathered over the whole round trip, because each target
  // answers at its own distance. An access that met a core reset reads zero.
  always_ff @(posedge clk) begin
    if (accept || refuse) begin
      response_data <= '0;
    end else if (waiting) begin
      if (core_in_reset || response_error) begin
        response_data <= '0;
      end else if (reading) begin
        response_data <= response_data | read_data;
      end
    end
  end

endmodule
