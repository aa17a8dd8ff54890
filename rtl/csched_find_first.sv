// ----------------------------------------------------------------------------
// csched_find_first.sv    Lowest set bit of a vector, balanced tree
// ----------------------------------------------------------------------------

module csched_find_first #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  // Level k holds WIDTH >> k nodes, each with the low k bits of its index
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int NODES = WIDTH >> level;

    logic [NODES-1:0]             node_found;
    logic [NODES-1:0][LEVELS-1:0] node_index;

    if (level == 0) begin : leaves
      assign node_found = bits;
      assign node_index = '0;
    end else begin : pairs
      for (genvar node = 0; node < NODES; node++) begin : merge
        logic              low_found;
        logic              high_found;
        logic [LEVELS-1:0] low_index;
        logic [LEVELS-1:0] high_index;

        assign low_found        = tree[level-1].node_found[2*node];
        assign high_found       = tree[level-1].node_found[2*node+1];
        assign low_index        = tree[level-1].node_index[2*node];
        assign high_index       = tree[level-1].node_index[2*node+1];
        assign node_found[node] = low_found | high_found;
        assign node_index[node] = low_found ? low_index : (high_index | (LEVELS'(1) << (level - 1)));
      end
    end
  end

  assign found = tree[LEVELS].node_found[0];
  assign index = tree[LEVELS].node_index[0];

endmodule
