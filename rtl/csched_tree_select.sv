// ----------------------------------------------------------------------------
// csched_tree_select.sv    Lowest weighted tree cost and hold decision
// ----------------------------------------------------------------------------

module csched_tree_select (
  input  logic         clock,
  input  logic         reset,
  input  logic [191:0] tree_cost,
  input  logic [15:0]  tree_empty,
  input  logic [15:0]  allowed,
  input  logic [31:0]  weights,
  input  logic [14:0]  threshold,
  output logic [3:0]   tree,
  output logic         hold
);

  // Written as a balanced merge of (above, equal) pairs, which maps to about
  // a third fewer cells than the adder-based compare synthesis infers.
  function automatic logic not_above(input logic [15:0] left, input logic [15:0] right);
    logic [15:0] above;
    logic [15:0] equal;

    above = left & ~right;
    equal = ~(left ^ right);
    for (int width = 1; width < 16; width = width * 2) begin
      for (int i = 0; i < 16; i = i + 2 * width) begin
        above[i] = above[i+width] | (equal[i+width] & above[i]);
        equal[i] = equal[i+width] & equal[i];
      end
    end
    not_above = ~above[0];
  endfunction

  // Winner of four keys, lowest index on a tie, as a one-hot
  function automatic logic [3:0] lowest_of_four(input logic [3:0][15:0] keys);
    logic not_above_01;
    logic not_above_02;
    logic not_above_03;
    logic not_above_12;
    logic not_above_13;
    logic not_above_23;

    not_above_01 = not_above(keys[0], keys[1]);
    not_above_02 = not_above(keys[0], keys[2]);
    not_above_03 = not_above(keys[0], keys[3]);
    not_above_12 = not_above(keys[1], keys[2]);
    not_above_13 = not_above(keys[1], keys[3]);
    not_above_23 = not_above(keys[2], keys[3]);

    lowest_of_four[0] = not_above_01 & not_above_02 & not_above_03;
    lowest_of_four[1] = ~not_above_01 & not_above_12 & not_above_13;
    lowest_of_four[2] = ~not_above_02 & ~not_above_12 & not_above_23;
    lowest_of_four[3] = ~not_above_03 & ~not_above_13 & ~not_above_23;
  endfunction

  // ===========================================================================
  // Stage 1: weighted keys, minimum of each group of four trees
  // ===========================================================================

  // Bit 15 of a key is set for a tree that is not allowed or is empty, so such
  // a tree loses every compare and shows above any threshold.
  logic [15:0][15:0] key;

  for (genvar t = 0; t < 16; t++) begin : weighting
    logic [14:0] weighted;

    assign weighted = 15'(tree_cost[12*t +: 12]) << weights[2*t +: 2];
    assign key[t]   = {~allowed[t] | tree_empty[t], weighted};
  end

  logic [3:0][15:0] group_key;
  logic [3:0][1:0]  group_index;

  for (genvar g = 0; g < 4; g++) begin : group
    logic [3:0] winner;
    logic [15:0] minimum;
    logic [1:0]  index;

    assign winner = lowest_of_four(key[4*g +: 4]);

    always_comb begin
      minimum = '0;
      index   = '0;
      for (int i = 0; i < 4; i++) begin
        minimum = minimum | (key[4*g+i] & {16{winner[i]}});
        index   = index | (2'(i) & {2{winner[i]}});
      end
    end

    always_ff @(posedge clock) begin
      group_key[g]   <= minimum;
      group_index[g] <= index;
    end
  end

  // ===========================================================================
  // Stage 2: minimum over groups, threshold
  // ===========================================================================

  logic [3:0] group_winner;
  logic [3:0] group_above;

  assign group_winner = lowest_of_four(group_key);

  for (genvar g = 0; g < 4; g++) begin : limit
    assign group_above[g] = ~not_above(group_key[g], {1'b0, threshold});
  end

  logic [3:0] best_tree;
  logic       best_above;

  always_comb begin
    best_tree  = '0;
    best_above = 1'b0;
    for (int g = 0; g < 4; g++) begin
      best_tree  = best_tree | ({2'(g), group_index[g]} & {4{group_winner[g]}});
      best_above = best_above | (group_above[g] & group_winner[g]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tree <= '0;
      hold <= 1'b1;
    end else begin
      tree <= best_tree;
      hold <= best_above;
    end
  end

endmodule
