// ----------------------------------------------------------------------------
// csched_port_group.sv    Port averages, tree slice and lane maxima
// ----------------------------------------------------------------------------

module csched_port_group #(
  parameter int GROUP = 0,
  parameter int LANES = 4
) (
  input  logic                clock,
  input  logic                reset,
  input  logic                telem_valid,
  input  logic [5:0]          telem_port,
  input  logic [11:0]         telem_depth,
  input  logic [1:0]          average_shift,
  input  logic                mask_write,
  input  logic [3:0]          mask_tree,
  input  logic [7:0]          mask_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]          refresh_step,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES*12-1:0] lane_max,
  output logic [15:0]         slice_nonempty,
  output logic                telem_drop,
  input  logic [2:0]          read_port,
  input  logic [3:0]          read_tree,
  output logic [11:0]         read_average,
  output logic [7:0]          read_mask
);

  localparam int STEP_BITS = $clog2(16 / LANES);
  localparam int LANE_BITS = $clog2(LANES);

  // ===========================================================================
  // Sample input and moving averages
  // ===========================================================================

  logic               sample_valid;
  logic [5:0]         sample_port;
  logic [11:0]        sample_depth;
  logic [2:0]         shift;
  logic [7:0][11:0]   average;
  logic               sample_in_group;
  logic [2:0]         sample_index;
  logic [11:0]        current_average;
  logic [15:0]        scaled_average;
  logic [15:0]        total;
  logic [11:0]        next_average;

  // Input register
  always_ff @(posedge clock) begin
    if (reset)
      sample_valid <= 1'b0;
    else
      sample_valid <= telem_valid;
  end

  always_ff @(posedge clock) begin
    sample_port  <= telem_port;
    sample_depth <= telem_depth;
  end

  // The shift is copied next to the adder, so the CSR's long wire stays out of
  // the average stage. A CSR write takes effect one cycle later. keep stops
  // synthesis from merging the eight equal copies into one flop that would
  // drive every group across the die.
  (* keep *)
  always_ff @(posedge clock) begin
    if (reset)
      shift <= 3'd2;
    else
      shift <= {1'b0, average_shift} + 3'd1;
  end

  // Group check
  assign sample_in_group = (sample_port[5:3] == 3'(GROUP));
  assign sample_index    = sample_port[2:0];

  // The update avg + ((sample - avg) >>> k) is computed as the equal sum
  // (sample + (2^k - 1) * avg) >> k, to keep one carry chain in the stage.
  assign current_average = average[sample_index];
  assign scaled_average  = {4'd0, current_average} << shift;
  assign total           = {4'd0, sample_depth} + scaled_average - {4'd0, current_average};
  assign next_average    = 12'(total >> shift);

  always_ff @(posedge clock) begin
    if (reset)
      average <= '0;
    else if (sample_valid && sample_in_group)
      average[sample_index] <= next_average;
  end

  // Drop pulse
  always_ff @(posedge clock) begin
    if (reset)
      telem_drop <= 1'b0;
    else
      telem_drop <= sample_valid && !sample_in_group;
  end

  // ===========================================================================
  // Tree table slice
  // ===========================================================================

  logic [15:0][7:0] mask;
  logic [3:0]       write_tree;

  // The CSR's tree select is copied here for the same reason as the shift.
  // mask_write is registered in the CSR a cycle after the select, so the
  // copy is ready when the write comes.
  (* keep *)
  always_ff @(posedge clock)
    write_tree <= mask_tree;

  always_ff @(posedge clock) begin
    if (reset)
      mask <= '0;
    else if (mask_write)
      mask[write_tree] <= mask_data;
  end

  always_ff @(posedge clock) begin
    if (reset)
      slice_nonempty <= '0;
    else
      for (int tree = 0; tree < 16; tree++)
        slice_nonempty[tree] <= |mask[tree];
  end

  // ===========================================================================
  // Lane maxima
  // ===========================================================================

  logic [STEP_BITS-1:0] step;

  assign step = refresh_step[STEP_BITS-1:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice
    localparam logic [3:0] LANE_TREE = 4'(lane);

    logic [3:0]  tree;
    logic [7:0]  lane_mask;
    logic [11:0] maximum;
    logic [11:0] result;

    // The tree's mask byte is picked a cycle ahead, so the refresh_step wire
    // from the cost unit stays out of the maximum stage.
    assign tree = {step, LANE_TREE[LANE_BITS-1:0]};

    always_ff @(posedge clock)
      lane_mask <= mask[tree];

    // Masked maximum
    csched_max_tree u_maximum (
      .values  (average),
      .valid   (lane_mask),
      .maximum (maximum)
    );

    always_ff @(posedge clock)
      result <= maximum;

    assign lane_max[12*lane +: 12] = result;
  end

  // ===========================================================================
  // Debug read
  // ===========================================================================

  logic [2:0] select_port;
  logic [3:0] select_tree;

  // Local copies of the read selects, kept apart like the shift copies. The
  // CSR gathers the result on the third edge after it sets the selects, so
  // the copy fits within the access.
  (* keep *)
  always_ff @(posedge clock) begin
    select_port <= read_port;
    select_tree <= read_tree;
  end

  always_ff @(posedge clock) begin
    read_average <= average[select_port];
    read_mask    <= mask[select_tree];
  end

endmodule
