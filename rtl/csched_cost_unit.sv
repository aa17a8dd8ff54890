// ----------------------------------------------------------------------------
// csched_cost_unit.sv    Refresh schedule, group maxima and cost table
// ----------------------------------------------------------------------------

module csched_cost_unit #(
  parameter int LANES = 4
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic [8*LANES*12-1:0] group_lane_max,
  input  logic [8*16-1:0]       group_nonempty,
  output logic [2:0]            refresh_step,
  output logic [191:0]          tree_cost,
  output logic [15:0]           tree_empty,
  output logic                  refresh_done
);

  localparam int STEPS     = 16 / LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int LANE_BITS = $clog2(LANES);

  // ===========================================================================
  // Refresh schedule
  // ===========================================================================

  // The groups select the masks of a step in the cycle it is shown and
  // register their maxima a cycle later. The hop and table stages follow, so
  // the step is delayed three cycles to address the table write.
  logic [STEP_BITS-1:0] step;
  logic [STEP_BITS-1:0] step_group;
  logic [STEP_BITS-1:0] step_hop;
  logic [STEP_BITS-1:0] step_write;

  always_ff @(posedge clock) begin
    if (reset) begin
      step       <= '0;
      step_group <= '0;
      step_hop   <= '0;
      step_write <= '0;
    end else begin
      step       <= step + 1'b1;
      step_group <= step;
      step_hop   <= step_group;
      step_write <= step_hop;
    end
  end

  assign refresh_step = 3'(step);

  // ===========================================================================
  // Empty trees
  // ===========================================================================

  logic [15:0] nonempty;

  always_comb begin
    nonempty = '0;
    for (int group = 0; group < 8; group++)
      nonempty = nonempty | group_nonempty[16*group +: 16];
  end

  always_ff @(posedge clock) begin
    if (reset)
      tree_empty <= '1;
    else
      tree_empty <= ~nonempty;
  end

  // ===========================================================================
  // Hop register and group maxima
  // ===========================================================================

  // Lane maxima are registered on arrival because the end groups sit about
  // 150 um away, which leaves no room for the maximum in the same cycle. The
  // shallow maximum is used here because its result still fans out to the
  // table entries of its lane within the same stage.
  logic [8*LANES*12-1:0] arrived;

  always_ff @(posedge clock)
    arrived <= group_lane_max;

  logic [LANES-1:0][11:0] lane_cost;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_maximum
    localparam logic [3:0] LANE_TREE = 4'(lane);

    logic [8*12-1:0] values;
    logic [11:0]     maximum;
    logic            empty;

    for (genvar group = 0; group < 8; group++) begin : group_select
      assign values[12*group +: 12] = arrived[(group*LANES+lane)*12 +: 12];
    end

    csched_max_tree #(
      .SHALLOW (1'b1)
    ) u_maximum (
      .values  (values),
      .valid   (8'hFF),
      .maximum (maximum)
    );

    // Empty flag of the same mask state as the maxima
    always_ff @(posedge clock)
      empty <= tree_empty[{step_hop, LANE_TREE[LANE_BITS-1:0]}];

    assign lane_cost[lane] = maximum | {12{empty}};
  end

  // ===========================================================================
  // Cost table
  // ===========================================================================

  logic [15:0][11:0] cost;

  for (genvar tree = 0; tree < 16; tree++) begin : table_entry
    localparam logic [3:0] TREE_INDEX = 4'(tree);

    always_ff @(posedge clock) begin
      if (reset)
        cost[tree] <= 12'hFFF;
      else if (step_write == TREE_INDEX[3:LANE_BITS])
        cost[tree] <= lane_cost[tree % LANES];
    end
  end

  assign tree_cost = cost;

  always_ff @(posedge clock) begin
    if (reset)
      refresh_done <= 1'b0;
    else
      refresh_done <= (step_write == STEP_BITS'(STEPS - 1));
  end

endmodule
