// Reset synchronizers and the equal-depth reset pipeline to the slices.
module sce_reset_ctrl (
  input  logic       core_clk,
  input  logic       apb_clk,
  input  logic       core_rst_n,
  input  logic       apb_rst_n,
  output logic       core_reset,       // top core logic
  output logic       core_in_reset,    // top or any slice still in reset
  output logic       ctl_rst_n,        // to every slice
  output logic       apb_reset,        // APB slave
  output logic       responder_reset   // APB reset on core_clk
);

  // A slice leaves its own reset three clocks after core_reset falls (the
  // ctl_rst_n register and two registers in the slice). One clock is added
  // as margin before the core counts as out of reset.
  localparam int RELEASE_CLOCKS = 4;

  // SYNCHRONIZERS
  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic apb_rst_n_core;

  sce_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  sce_sync #(
    .WIDTH (1)
  ) u_apb_reset_sync (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_rst_n_sync)
  );

  sce_sync #(
    .WIDTH (1)
  ) u_responder_reset_sync (
    .clk (core_clk),
    .d   (apb_rst_n),
    .q   (apb_rst_n_core)
  );

  assign core_reset = !core_rst_n_sync;
  assign apb_reset = !apb_rst_n_sync;
  assign responder_reset = !apb_rst_n_core;

  // SLICE RESET PIPELINE
  // One register drives all eight slices, so they leave reset together.
  always_ff @(posedge core_clk) begin
    ctl_rst_n <= core_rst_n_sync;
  end

  // RELEASE TRACKING
  logic [RELEASE_CLOCKS-1:0] release_chain;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      release_chain <= '0;
    end else begin
      release_chain <= {release_chain[RELEASE_CLOCKS-2:0], 1'b1};
    end
  end

  assign core_in_reset = !release_chain[RELEASE_CLOCKS-1];

endmodule
