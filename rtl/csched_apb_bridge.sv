// ----------------------------------------------------------------------------
// csched_apb_bridge.sv    APB4 slave and pclk side of the crossing
// ----------------------------------------------------------------------------

module csched_apb_bridge (
  input  logic        clock,
  input  logic        reset,
  input  logic        apb_psel,
  // A request starts in the setup phase, so penable is not needed, and the
  // protection attributes are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [11:0] bridge_address,
  output logic [31:0] bridge_write_data,
  output logic [3:0]  bridge_strobe,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_read_data,
  input  logic        bridge_error,
  input  logic        rst_n,
  input  logic        scheduler_in_reset
);

  logic acknowledge_seen;
  logic reset_pin_seen;
  logic in_reset_seen;
  logic scheduler_down;
  logic transfer_waiting;
  logic launch;
  logic refuse;
  logic abort;
  logic answer;

  // ==========================================================================
  // Crossing inputs
  // ==========================================================================

  csched_sync u_acknowledge_sync (
    .clock    (clock),
    .data_in  (bridge_acknowledge),
    .data_out (acknowledge_seen)
  );

  csched_sync u_reset_pin_sync (
    .clock    (clock),
    .data_in  (rst_n),
    .data_out (reset_pin_seen)
  );

  csched_sync u_in_reset_sync (
    .clock    (clock),
    .data_in  (scheduler_in_reset),
    .data_out (in_reset_seen)
  );

  // The pin view catches the start of a scheduling reset early and the status
  // view covers its end, so the bridge never hands a request to a CSR block
  // that is still in reset.
  assign scheduler_down = ~reset_pin_seen | in_reset_seen;

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  assign transfer_waiting = apb_psel & ~apb_pready & ~bridge_request;

  // A new request waits for the previous acknowledge to fall, which also
  // covers a handshake left open by presetn.
  assign launch = transfer_waiting & ~scheduler_down & ~acknowledge_seen;
  assign refuse = transfer_waiting &  scheduler_down;
  assign abort  = bridge_request   &  scheduler_down;
  assign answer = bridge_request   & ~scheduler_down & acknowledge_seen;

  always_ff @(posedge clock) begin
    if (reset) begin
      bridge_request <= 1'b0;
    end else if (launch) begin
      bridge_request <= 1'b1;
    end else if (abort | answer) begin
      bridge_request <= 1'b0;
    end
  end

  // Held for the whole request
  always_ff @(posedge clock) begin
    if (launch) begin
      bridge_write      <= apb_pwrite;
      bridge_address    <= apb_paddr;
      bridge_write_data <= apb_pwdata;
      bridge_strobe     <= apb_pstrb;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= refuse | abort | answer;
      apb_pslverr <= refuse | abort | (answer & bridge_error);
      apb_prdata  <= answer ? bridge_read_data : 32'd0;
    end
  end

endmodule
