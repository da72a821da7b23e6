// Chain crossbar: every output selects one input within its reach.
module sce_xbar #(
  parameter int REACH = 64
) (
  input  logic         clk,
  input  logic [63:0]  data_in,
  input  logic [383:0] offset,
  output logic [63:0]  data_out
);

  localparam int LEVELS = $clog2(REACH);

  logic [63:0] selected;

  for (genvar o = 0; o < 64; o++) begin : g_output
    logic [LEVELS-1:0]    select;
    logic [2*REACH-1:1]   tree;          // node k has children 2k and 2k+1

    assign select = offset[6*o +: LEVELS];

    // WINDOW INPUTS
    // Select values from REACH/2 up are negative offsets.
    for (genvar u = 0; u < REACH; u++) begin : g_source
      localparam int SOURCE = (o + u - ((u >= REACH / 2) ? REACH : 0) + 64) % 64;
      assign tree[REACH + u] = data_in[SOURCE];
    end

    // SELECTION TREE
    for (genvar depth = 0; depth < LEVELS; depth++) begin : g_level
      for (genvar k = (1 << depth); k < (2 << depth); k++) begin : g_node
        assign tree[k] = (tree[2*k] & ~select[LEVELS-1-depth]) | (tree[2*k+1] & select[LEVELS-1-depth]);
      end
    end

    assign selected[o] = tree[1];
  end

  always_ff @(posedge clk) begin
    data_out <= selected;
  end

endmodule
