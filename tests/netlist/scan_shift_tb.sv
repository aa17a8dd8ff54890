// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Scan shift testbench for the gate-level netlist
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int SCAN_HALF_PERIOD = 5000;

  logic         clk_full    = 1'b0;
  logic         clk_reduced = 1'b0;
  logic         rate_sel    = 1'b0;
  logic         rst_n       = 1'b1;
  logic [7:0]   telem_valid = '0;
  logic [47:0]  telem_port  = '0;
  logic [95:0]  telem_depth = '0;
  logic         desc_valid  = 1'b0;
  logic [127:0] desc_data   = '0;
  wire          desc_ready;
  wire          grant_valid;
  wire  [39:0]  grant_data;
  logic         grant_ready = 1'b0;
  logic         cmpl0_valid = 1'b0;
  logic [9:0]   cmpl0_tag   = '0;
  logic         cmpl1_valid = 1'b0;
  logic [9:0]   cmpl1_tag   = '0;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b1;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_clk    = 1'b0;
  logic         test_mode   = 1'b1;
  logic         scan_en     = 1'b1;
  logic [7:0]   scan_in     = '0;
  wire  [7:0]   scan_out;

  csched dut (
    .clk_full    (clk_full),
    .clk_reduced (clk_reduced),
    .rate_sel    (rate_sel),
    .rst_n       (rst_n),
    .telem_valid (telem_valid),
    .telem_port  (telem_port),
    .telem_depth (telem_depth),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .grant_valid (grant_valid),
    .grant_data  (grant_data),
    .grant_ready (grant_ready),
    .cmpl0_valid (cmpl0_valid),
    .cmpl0_tag   (cmpl0_tag),
    .cmpl1_valid (cmpl1_valid),
    .cmpl1_tag   (cmpl1_tag),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each log line holds the scan_in bits taken at one rising edge and the
  // scan_out bits seen before the next one.
  int    cycles;
  int    seed;
  int    log_file;
  string log_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("log=%s", log_name))
      log_name = "scan_shift.log";
    log_file = $fopen(log_name, "w");

    scan_in = 8'($urandom(seed));
    repeat (cycles) begin
      #SCAN_HALF_PERIOD scan_clk = 1'b1;
      #SCAN_HALF_PERIOD scan_clk = 1'b0;
      $fdisplay(log_file, "%b %b", scan_in, scan_out);
      scan_in = 8'($urandom());
    end

    $fdisplay(log_file, "END");
    $fclose(log_file);
    $finish;
  end

endmodule
