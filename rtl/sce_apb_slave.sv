// APB4 slave that hands each access to the core side by a four-phase handshake.
module sce_apb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        held_read,
  output logic        held_write,      // a write with all four strobes
  output logic [3:0]  held_window,
  output logic [9:0]  held_offset,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,     // core_clk domain
  input  logic        response_error,  // core_clk domain, held while acknowledge is high
  input  logic [31:0] response_data    // core_clk domain, held while acknowledge is high
);

  logic acknowledge_seen;

  sce_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // HANDSHAKE
  // The request is raised in the setup phase, where address and data are
  // already valid, so apb_penable is not needed. A new request is raised only
  // while the acknowledge is seen low, also right after reset, so a stale
  // acknowledge never ends an access.
  logic start;
  logic finish;

  assign start = apb_psel && !request && !apb_pready && !acknowledge_seen;
  assign finish = request && acknowledge_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end
      if (finish) begin
        request <= 1'b0;
      end
      apb_pready <= finish;
      apb_pslverr <= finish && response_error;
    end
  end

  // HELD ACCESS
  always_ff @(posedge clk) begin
    if (start) begin
      held_read <= !apb_pwrite;
      held_write <= apb_pwrite && (apb_pstrb == 4'b1111);
      held_window <= apb_paddr[15:12];
      held_offset <= apb_paddr[11:2];
      held_wdata <= apb_pwdata;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (finish) begin
      apb_prdata <= response_data;
    end
  end

endmodule
