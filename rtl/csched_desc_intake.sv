// ----------------------------------------------------------------------------
// csched_desc_intake.sv    Descriptor skid, field checks and context load
// ----------------------------------------------------------------------------

module csched_desc_intake (
  input  logic         clock,
  input  logic         reset,
  input  logic         desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         desc_ready,
  input  logic [255:0] active,
  output logic         load_valid,
  output logic [7:0]   load_collective,
  output logic [63:0]  load_word_l,
  output logic [63:0]  load_word_h,
  input  logic         load_done,
  output logic         activate_valid,
  output logic [7:0]   activate_collective,
  output logic         event_desc_reject,
  output logic         intake_waiting
);

  // ===========================================================================
  // Skid buffer
  // ===========================================================================

  // Only the low 80 bits of a descriptor are stored, the rest is reserved
  // and ignored, which is why desc_data is exempt from the unused check.
  logic [1:0][79:0] entry;
  logic [1:0]       count;
  logic             write_pointer;
  logic             read_pointer;
  logic             accept;
  logic             pop;

  assign accept = desc_valid & desc_ready;

  always_ff @(posedge clock) begin
    if (accept)
      entry[write_pointer] <= desc_data[79:0];
  end

  logic [1:0] count_next;

  assign count_next = count + 2'(accept) - 2'(pop);

  always_ff @(posedge clock) begin
    if (reset) begin
      count         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      desc_ready    <= 1'b0;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ pop;
      desc_ready    <= count_next != 2'd2;
    end
  end

  // ===========================================================================
  // Head checks
  // ===========================================================================

  logic [79:0] head;
  logic        head_valid;
  logic [7:0]  head_collective;
  logic [15:0] head_total;
  logic [15:0] head_allowed;
  logic [31:0] head_weights;
  logic [7:0]  head_quantum;

  assign head            = entry[read_pointer];
  assign head_valid      = count != 2'd0;
  assign head_collective = head[7:0];
  assign head_total      = head[23:8];
  assign head_allowed    = head[39:24];
  assign head_weights    = head[71:40];
  assign head_quantum    = head[79:72];

  // The checks are registered before they act, which takes the lookup of
  // the active vector out of the pop and desc_ready path. A collective still
  // in the load registers has no active bit yet, so it is compared as well.
  logic reject;
  logic conflict;
  logic checked;
  logic checked_reject;
  logic checked_conflict;
  logic start;

  assign reject   = (head_total == '0) | (head_quantum == '0) | (head_allowed == '0);
  assign conflict = active[head_collective] | (load_valid & (load_collective == head_collective));

  always_ff @(posedge clock) begin
    if (reset)
      checked <= 1'b0;
    else
      checked <= head_valid & ~pop;
  end

  always_ff @(posedge clock) begin
    checked_reject   <= reject;
    checked_conflict <= conflict;
  end

  assign start = checked & ~checked_reject & ~checked_conflict & ~load_valid;
  assign pop   = (checked & checked_reject) | start;

  // ===========================================================================
  // Context load
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset)
      load_valid <= 1'b0;
    else if (start)
      load_valid <= 1'b1;
    else if (load_done)
      load_valid <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (start) begin
      load_collective <= head_collective;
      load_word_l     <= {8'd0, head_quantum, head_allowed, 16'd0, head_total};
      load_word_h     <= {head_weights, head_total, 16'd0};
    end
  end

  assign activate_valid      = load_valid & load_done;
  assign activate_collective = load_collective;

  // ===========================================================================
  // Events and status
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      event_desc_reject <= 1'b0;
      intake_waiting    <= 1'b0;
    end else begin
      event_desc_reject <= checked & checked_reject;
      intake_waiting    <= checked & ~checked_reject & checked_conflict;
    end
  end

endmodule
