// ----------------------------------------------------------------------------
// csched_sync.sv    Multi-stage bit synchronizer
// ----------------------------------------------------------------------------

module csched_sync #(
  parameter int WIDTH        = 1,
  parameter int STAGES       = 2,
  parameter bit FALLING_EDGE = 1'b0
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  // ==========================================================================
  // Stages
  // ==========================================================================

  if (FALLING_EDGE) begin : falling
    always_ff @(negedge clock) begin
      stage <= {stage[STAGES-2:0], data_in};
    end
  end else begin : rising
    always_ff @(posedge clock) begin
      stage <= {stage[STAGES-2:0], data_in};
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
