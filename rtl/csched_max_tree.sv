// ----------------------------------------------------------------------------
// csched_max_tree.sv    Maximum of eight valid 12-bit values
// ----------------------------------------------------------------------------

module csched_max_tree #(
  parameter bit SHALLOW = 1'b0
) (
  input  logic [8*12-1:0] values,
  input  logic [7:0]      valid,
  output logic [11:0]     maximum
);

  // The comparison is written as a 4-bit lookahead because the adder-based
  // mapping of a > b comes out nearly twice the size.
  function automatic logic greater(input logic [11:0] left, input logic [11:0] right);
    logic [11:0] bit_greater;
    logic [11:0] bit_equal;
    logic [2:0]  nibble_greater;
    logic [2:1]  nibble_equal;

    bit_greater = left & ~right;
    bit_equal   = left ~^ right;

    for (int n = 0; n < 3; n++) begin
      nibble_greater[n] = bit_greater[4*n+3]
                        | (bit_equal[4*n+3] & bit_greater[4*n+2])
                        | (bit_equal[4*n+3] & bit_equal[4*n+2] & bit_greater[4*n+1])
                        | (bit_equal[4*n+3] & bit_equal[4*n+2] & bit_equal[4*n+1] & bit_greater[4*n]);
    end

    for (int n = 1; n < 3; n++)
      nibble_equal[n] = &bit_equal[4*n +: 4];

    return nibble_greater[2]
         | (nibble_equal[2] & nibble_greater[1])
         | (nibble_equal[2] & nibble_equal[1] & nibble_greater[0]);
  endfunction

  logic [3:0][11:0] first_level;

  // ---------------------------------------------------------------------------
  // First level, with valid flags
  // ---------------------------------------------------------------------------

  // An invalid input loses every comparison and a pair with no valid input
  // gives 0, so the later levels compare plain values.
  for (genvar i = 0; i < 4; i++) begin : first_pair
    logic [11:0] left;
    logic [11:0] right;
    logic        take_left;
    logic        take_right;

    assign left       = values[24*i +: 12];
    assign right      = values[24*i+12 +: 12];
    assign take_left  = valid[2*i] && (!valid[2*i+1] || greater(left, right));
    assign take_right = valid[2*i+1] && !take_left;

    assign first_level[i] = ({12{take_left}} & left) | ({12{take_right}} & right);
  end

  // ---------------------------------------------------------------------------
  // Remaining levels
  // ---------------------------------------------------------------------------

  if (SHALLOW) begin : all_pairs
    // All six pairs are compared at once and the value that wins each of its
    // own comparisons is selected, which trades three comparators for one
    // compare and mux level. Both sides of a pair use the same comparison of
    // the higher index against the lower, and a tie goes to the lower index,
    // so exactly one value wins.
    logic [3:0] winner;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        winner[i] = 1'b1;
        for (int j = 0; j < 4; j++) begin
          if (j < i)
            winner[i] = winner[i] & greater(first_level[i], first_level[j]);
          else if (j > i)
            winner[i] = winner[i] & !greater(first_level[j], first_level[i]);
        end
      end
    end

    always_comb begin
      maximum = '0;
      for (int i = 0; i < 4; i++)
        maximum = maximum | (first_level[i] & {12{winner[i]}});
    end
  end else begin : pairs
    logic [1:0][11:0] second_level;

    for (genvar i = 0; i < 2; i++) begin : second_pair
      assign second_level[i] = greater(first_level[2*i], first_level[2*i+1]) ? first_level[2*i] : first_level[2*i+1];
    end

    assign maximum = greater(second_level[0], second_level[1]) ? second_level[0] : second_level[1];
  end

endmodule
