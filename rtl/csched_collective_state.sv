// ----------------------------------------------------------------------------
// csched_collective_state.sv    Active, pending, held, busy and round vectors
// ----------------------------------------------------------------------------

module csched_collective_state (
  input  logic         clock,
  input  logic         reset,
  input  logic         activate_valid,
  input  logic [7:0]   activate_collective,
  input  logic [3:0]   retired_valid,
  input  logic [31:0]  retired_collective,
  input  logic [255:0] pick_select,
  input  logic         leave_valid,
  input  logic [7:0]   leave_collective,
  input  logic         leave_held,
  input  logic         leave_finished,
  input  logic         leave_round,
  input  logic         current_round,
  input  logic         refresh_done,
  input  logic [2:0]   read_word,
  output logic [255:0] active,
  output logic [255:0] pending,
  output logic [255:0] held,
  output logic [255:0] busy,
  output logic [255:0] round,
  output logic         outside_due,
  output logic [31:0]  read_active,
  output logic         event_retire
);

  function automatic logic [255:0] decode(input logic valid, input logic [7:0] collective);
    logic [15:0] high;
    logic [15:0] low;

    high = {15'd0, valid} << collective[7:4];
    low  = 16'd1 << collective[3:0];
    for (int i = 0; i < 256; i++)
      decode[i] = high[i/16] & low[i%16];
  endfunction

  // ===========================================================================
  // Event registers
  // ===========================================================================

  // Leave events are applied one cycle late, so a collective stays busy for
  // the cycle after it leaves and its last word L write lands before a read.
  logic            leave_valid_q;
  logic [7:0]      leave_collective_q;
  logic            leave_held_q;
  logic            leave_finished_q;
  logic            leave_round_q;
  logic [3:0]      retired_valid_q;
  logic [3:0][7:0] retired_collective_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      leave_valid_q   <= 1'b0;
      retired_valid_q <= '0;
    end else begin
      leave_valid_q   <= leave_valid;
      retired_valid_q <= retired_valid;
    end
  end

  always_ff @(posedge clock) begin
    leave_collective_q   <= leave_collective;
    leave_held_q         <= leave_held;
    leave_finished_q     <= leave_finished;
    leave_round_q        <= leave_round;
    retired_collective_q <= retired_collective;
  end

  // ===========================================================================
  // Set and clear masks
  // ===========================================================================

  logic [255:0] activate_mask;
  logic [255:0] retire_mask;
  logic [255:0] leave_mask;
  logic [255:0] hold_mask;
  logic [255:0] finish_mask;

  assign activate_mask = decode(activate_valid, activate_collective);
  assign leave_mask    = decode(leave_valid_q, leave_collective_q);
  assign hold_mask     = decode(leave_valid_q & leave_held_q, leave_collective_q);
  assign finish_mask   = decode(leave_valid_q & leave_finished_q, leave_collective_q);

  // Bank b only retires collectives whose low two bits are b
  for (genvar b = 0; b < 4; b++) begin : retire_bank
    logic [7:0] high;
    logic [7:0] low;

    assign high = {7'd0, retired_valid_q[b]} << retired_collective_q[b][7:5];
    assign low  = 8'd1 << retired_collective_q[b][4:2];

    for (genvar row = 0; row < 64; row++) begin : row_bit
      assign retire_mask[4*row+b] = high[row/8] & low[row%8];
    end
  end

  // ===========================================================================
  // Vectors
  // ===========================================================================

  // A hold set in the cycle of refresh_done wins, so that collective waits
  // for the next full refresh.
  always_ff @(posedge clock) begin
    if (reset) begin
      active  <= '0;
      pending <= '0;
      held    <= '0;
      busy    <= '0;
    end else begin
      active  <= (active & ~retire_mask) | activate_mask;
      pending <= (pending & ~finish_mask) | activate_mask;
      held    <= (held & ~{256{refresh_done}}) | hold_mask;
      busy    <= (busy & ~leave_mask) | pick_select;
    end
  end

  // ===========================================================================
  // Round bits
  // ===========================================================================

  // A new collective and one whose hold ends are due in the next round, and
  // a leaving one brings back the bit of its slot. A released collective
  // must not be due in the current round, or pick could queue it behind a
  // candidate of the next round, which then keeps the round from ending.
  // Only active collectives are ever read, so the bits need no reset.
  logic [255:0] release_mask;

  assign release_mask = held & {256{refresh_done}} & ~hold_mask;

  always_ff @(posedge clock) begin
    round <= (round & ~activate_mask & ~leave_mask & ~release_mask) | (leave_mask & {256{leave_round_q}})
           | (activate_mask & {256{~current_round}}) | (release_mask & {256{~current_round}});
  end

  // The collective leaving now is still busy, so it is added on its own
  logic [255:0] due_bits;
  logic         leave_due;

  assign due_bits = pending & ~held & ~busy & ~(round ^ {256{current_round}});
  assign leave_due = leave_valid_q & ~leave_held_q & ~leave_finished_q & (leave_round_q == current_round);

  always_ff @(posedge clock) begin
    if (reset)
      outside_due <= 1'b0;
    else
      outside_due <= |due_bits | leave_due;
  end

  // ===========================================================================
  // Active word read
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset)
      read_active <= '0;
    else
      read_active <= active[32*read_word +: 32];
  end

  // ===========================================================================
  // Retire events
  // ===========================================================================

  // Up to four banks retire in one cycle but the event is one bit wide, so the
  // surplus is counted here and paid out one per cycle. Every retirement
  // needs a load of its own, at most one a cycle, so the backlog stays near
  // 256 at worst and fits in 9 bits.
  logic [8:0] retire_backlog;
  logic [2:0] retire_arrivals;
  logic [8:0] retire_total;

  always_comb begin
    retire_arrivals = '0;
    for (int b = 0; b < 4; b++)
      retire_arrivals = retire_arrivals + 3'(retired_valid_q[b]);
  end

  assign retire_total = retire_backlog + 9'(retire_arrivals);

  always_ff @(posedge clock) begin
    if (reset) begin
      retire_backlog <= '0;
      event_retire   <= 1'b0;
    end else begin
      retire_backlog <= retire_total - 9'(retire_total != '0);
      event_retire   <= retire_total != '0;
    end
  end

endmodule
