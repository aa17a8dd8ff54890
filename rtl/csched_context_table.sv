// ----------------------------------------------------------------------------
// csched_context_table.sv    Context banks and acknowledgement merge caches
// ----------------------------------------------------------------------------

module csched_context_table (
  input  logic        clock,
  input  logic        reset,
  input  logic        read_request,
  input  logic [7:0]  read_collective,
  output logic        read_accept,
  output logic        read_valid,
  output logic [7:0]  read_collective_out,
  output logic [63:0] read_word_l,
  output logic [63:0] read_word_h,
  input  logic        write_valid,
  input  logic [7:0]  write_collective,
  input  logic [63:0] write_word_l,
  output logic        load_stall,
  input  logic        load_valid,
  input  logic [7:0]  load_collective,
  input  logic [63:0] load_word_l,
  input  logic [63:0] load_word_h,
  output logic        load_done,
  input  logic [1:0]  retire_valid,
  input  logic [15:0] retire_collective,
  output logic [1:0]  retire_ready,
  output logic [3:0]  retired_valid,
  output logic [31:0] retired_collective
);

  localparam logic [63:0] ALL_BITS          = {64{1'b1}};
  localparam logic [63:0] ACKNOWLEDGED_BITS = 64'h0000_0000_0000_FFFF;

  logic [3:0]        bank_take;
  logic [3:0]        bank_merge_write;
  logic [3:0][1:0]   bank_accept;
  logic [3:0][63:0]  bank_word_l;
  logic [3:0][63:0]  bank_word_h;

  // ===========================================================================
  // Retire event queues
  // ===========================================================================

  logic [1:0]      event_valid;
  logic [7:0]      event_collective [2];

  for (genvar p = 0; p < 2; p++) begin : event_queue
    logic [1:0]      count;
    logic [1:0][7:0] queue;
    logic            push;
    logic            pop;
    logic [1:0]      kept;

    assign retire_ready[p]     = count != 2'd2;
    assign push                = retire_valid[p] & retire_ready[p];
    assign pop                 = bank_accept[0][p] | bank_accept[1][p] | bank_accept[2][p] | bank_accept[3][p];
    assign kept                = count - 2'(pop);
    assign event_valid[p]      = count != 2'd0;
    assign event_collective[p] = queue[0];

    always_ff @(posedge clock) begin
      if (reset)
        count <= 2'd0;
      else
        count <= kept + 2'(push);
    end

    always_ff @(posedge clock) begin
      if (push && (kept == 2'd0))
        queue[0] <= retire_collective[8*p +: 8];
      else if (pop)
        queue[0] <= queue[1];

      if (push && (kept == 2'd1))
        queue[1] <= retire_collective[8*p +: 8];
    end
  end

  // ===========================================================================
  // Prefetch read
  // ===========================================================================

  logic       prefetch;
  logic [1:0] read_bank;

  // The merge cache claims its bank's read ports when all its entries are in
  // use, or when the prefetch has kept one of its entries waiting for 16 cycles
  assign read_accept = ~bank_take[read_collective[1:0]];
  assign prefetch    = read_request & read_accept;

  always_ff @(posedge clock) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= prefetch;
  end

  always_ff @(posedge clock) begin
    read_collective_out <= read_collective;
  end

  assign read_bank   = read_collective_out[1:0];
  assign read_word_l = bank_word_l[read_bank];
  assign read_word_h = bank_word_h[read_bank];

  // ===========================================================================
  // Descriptor load
  // ===========================================================================

  logic [1:0] load_bank;
  logic       load_port_busy;
  logic       load_write;
  logic [3:0] wait_count;
  logic       load_due;
  logic [3:0] load_block;

  assign load_bank      = load_collective[1:0];
  assign load_port_busy = (write_valid & (write_collective[1:0] == load_bank)) | bank_merge_write[load_bank];
  assign load_write     = load_valid & (load_stall | ~load_port_busy);
  assign load_done      = load_write;

  // After 16 refused cycles the load owns both write ports for one cycle.
  // The merge cache makes no write decision for that bank one cycle before,
  // because its word H write leaves a register one cycle after the decision.
  // The block is itself registered, from the count one lower.
  assign load_due = load_valid & ~load_stall & (wait_count == 4'd15);

  always_ff @(posedge clock) begin
    if (reset) begin
      wait_count <= 4'd0;
      load_stall <= 1'b0;
      load_block <= 4'b0000;
    end else begin
      load_stall <= load_due & ~load_write;
      load_block <= {4{load_valid & ~load_write & (wait_count == 4'd14)}} & (4'b0001 << load_bank);
      if (!load_valid || load_write)
        wait_count <= 4'd0;
      else if (wait_count != 4'd15)
        wait_count <= wait_count + 4'd1;
    end
  end

  // ===========================================================================
  // Banks
  // ===========================================================================

  for (genvar b = 0; b < 4; b++) begin : bank
    logic [1:0]  merge_event_valid;
    logic        prefetch_here;
    logic        load_here;
    logic        grant_here;
    logic        take_port;
    logic        read_enable_h;
    logic [5:0]  read_row_h;
    logic        merge_write;
    logic [5:0]  merge_row;
    logic [15:0] merge_acknowledged;
    logic        retired_here;
    logic [5:0]  retired_row;
    logic        write_enable_l;
    logic [5:0]  write_row_l;
    logic [63:0] write_data_l;
    logic        write_enable_h;
    logic [5:0]  write_row_h;
    logic [63:0] write_data_h;
    logic [63:0] write_mask_h;

    assign merge_event_valid[0] = event_valid[0] & (event_collective[0][1:0] == 2'(b));
    assign merge_event_valid[1] = event_valid[1] & (event_collective[1][1:0] == 2'(b));
    assign prefetch_here        = prefetch & (read_collective[1:0] == 2'(b));
    assign load_here            = load_write & (load_bank == 2'(b));
    assign grant_here           = write_valid & (write_collective[1:0] == 2'(b));

    csched_ack_merge u_merge (
      .clock              (clock),
      .reset              (reset),
      .event_valid        (merge_event_valid),
      .event_row          ({event_collective[1][7:2], event_collective[0][7:2]}),
      .event_accept       (bank_accept[b]),
      .prefetch_read      (prefetch_here),
      .prefetch_row       (read_collective[7:2]),
      .take_port          (take_port),
      .read_enable        (read_enable_h),
      .read_row           (read_row_h),
      .read_data          (bank_word_h[b][31:0]),
      .write_block        (load_block[b]),
      .write_enable       (merge_write),
      .write_row          (merge_row),
      .write_acknowledged (merge_acknowledged),
      .retired_valid      (retired_here),
      .retired_row        (retired_row)
    );

    assign bank_take[b]                  = take_port;
    assign bank_merge_write[b]           = merge_write;
    assign retired_valid[b]              = retired_here;
    assign retired_collective[8*b +: 8]  = {retired_row, 2'(b)};

    // Word L ports
    // The data select follows the grant write alone, to keep the load
    // arbitration off the 64-bit mux. The two never write together, because
    // the load waits for a free port and the loop makes no write under load_stall.
    assign write_enable_l = load_here | grant_here;
    assign write_row_l    = grant_here ? write_collective[7:2] : load_collective[7:2];
    assign write_data_l   = grant_here ? write_word_l : load_word_l;

    csched_regfile_64x64 u_word_l (
      .clock         (clock),
      .read_enable   (prefetch_here),
      .read_address  (read_collective[7:2]),
      .read_data     (bank_word_l[b]),
      .write_enable  (write_enable_l),
      .write_address (write_row_l),
      .write_data    (write_data_l),
      .write_mask    (ALL_BITS)
    );

    // Word H ports
    assign write_enable_h = load_here | merge_write;
    assign write_row_h    = merge_write ? merge_row : load_collective[7:2];
    assign write_data_h   = merge_write ? {48'd0, merge_acknowledged} : load_word_h;
    assign write_mask_h   = merge_write ? ACKNOWLEDGED_BITS : ALL_BITS;

    csched_regfile_64x64 u_word_h (
      .clock         (clock),
      .read_enable   (read_enable_h),
      .read_address  (read_row_h),
      .read_data     (bank_word_h[b]),
      .write_enable  (write_enable_h),
      .write_address (write_row_h),
      .write_data    (write_data_h),
      .write_mask    (write_mask_h)
    );
  end

endmodule
