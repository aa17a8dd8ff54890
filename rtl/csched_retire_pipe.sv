// ----------------------------------------------------------------------------
// csched_retire_pipe.sv    Tracker entry read and retire output queue
// ----------------------------------------------------------------------------

module csched_retire_pipe (
  input  logic        clock,
  input  logic        reset,
  output logic        pick_ready,
  input  logic        pick,
  input  logic [1:0]  pick_bank,
  input  logic [31:0] bank_collective,
  output logic        retire_valid,
  output logic [7:0]  retire_collective,
  input  logic        retire_ready
);

  logic            in_flight;
  logic [1:0]      flight_bank;
  logic [7:0]      arrival;
  logic [1:0]      count;
  logic [2:0][7:0] queue;
  logic            pop;
  logic [1:0]      kept;

  // ---------------------------------------------------------------------------
  // Entry read
  // ---------------------------------------------------------------------------

  // A pick is taken only while the queue has room for everything in flight,
  // because the tag is freed at the pick and its entry cannot be read again
  assign pick_ready = (count < 2'd2) | ((count == 2'd2) & ~in_flight);

  always_ff @(posedge clock) begin
    if (reset)
      in_flight <= 1'b0;
    else
      in_flight <= pick;
  end

  always_ff @(posedge clock) begin
    flight_bank <= pick_bank;
  end

  assign arrival = bank_collective[8*flight_bank +: 8];

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------

  assign retire_valid      = count != 2'd0;
  assign retire_collective = queue[0];
  assign pop               = retire_valid & retire_ready;
  assign kept              = count - 2'(pop);

  always_ff @(posedge clock) begin
    if (reset)
      count <= 2'd0;
    else
      count <= kept + 2'(in_flight);
  end

  always_ff @(posedge clock) begin
    if (in_flight && (kept == 2'd0))
      queue[0] <= arrival;
    else if (pop)
      queue[0] <= queue[1];

    if (in_flight && (kept == 2'd1))
      queue[1] <= arrival;
    else if (pop)
      queue[1] <= queue[2];

    if (in_flight && (kept == 2'd2))
      queue[2] <= arrival;
  end

endmodule
