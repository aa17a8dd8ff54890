// ----------------------------------------------------------------------------
// netlist_bench.svh    Pins, clocks and bus tasks of the netlist testbenches
// ----------------------------------------------------------------------------

localparam int FULL_HALF_PERIOD    = 625;
localparam int REDUCED_HALF_PERIOD = 1000;
localparam int PCLK_HALF_PERIOD    = 5000;
localparam int REDUCED_OFFSET      = 310;
localparam int PCLK_OFFSET         = 430;
localparam int APB_TIMEOUT         = 200;

// With layout delays the registers see a clock edge up to 350 ps after the
// root, so inputs change later to stay clear of that edge's hold window
`ifdef NETLIST_SDF
localparam int DRIVE_DELAY         = 500;
`else
localparam int DRIVE_DELAY         = 100;
`endif

localparam logic [11:0] ID_ADDRESS          = 12'h000;
localparam logic [11:0] CTRL_ADDRESS        = 12'h008;
localparam logic [11:0] THRESHOLD_ADDRESS   = 12'h00C;
localparam logic [11:0] STATUS_ADDRESS      = 12'h010;
localparam logic [11:0] GRANT_COUNT_ADDRESS = 12'h020;
localparam logic [11:0] RETIRE_ADDRESS      = 12'h024;
localparam logic [11:0] OUTSTANDING_ADDRESS = 12'h034;
localparam logic [11:0] ACTIVE_ADDRESS      = 12'h040;
localparam logic [11:0] TREE_MASK_ADDRESS   = 12'h100;

// ============================================================================
// Pins and design
// ============================================================================

logic         clk_full    = 1'b0;
logic         clk_reduced = 1'b0;
logic         rate_sel    = 1'b0;
logic         rst_n       = 1'b0;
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
logic         presetn     = 1'b0;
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
logic         test_mode   = 1'b0;
logic         scan_en     = 1'b0;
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

`include "netlist_query.svh"

// ============================================================================
// Clocks
// ============================================================================

// The sources never have coinciding edges
initial begin
  forever #FULL_HALF_PERIOD clk_full = ~clk_full;
end

initial begin
  #REDUCED_OFFSET;
  forever #REDUCED_HALF_PERIOD clk_reduced = ~clk_reduced;
end

initial begin
  #PCLK_OFFSET;
  forever #PCLK_HALF_PERIOD pclk = ~pclk;
end

// ============================================================================
// Log
// ============================================================================

int log_file;
int bench_errors = 0;

task automatic open_log;
  string name;
  if (!$value$plusargs("log=%s", name))
    name = "netlist.log";
  log_file = $fopen(name, "w");
endtask

task automatic bench_error(input string text);
  bench_errors++;
  $fdisplay(log_file, "ERROR %0t %s", $time, text);
endtask

// ============================================================================
// APB master
// ============================================================================

// Inputs change DRIVE_DELAY after a pclk edge, and pready is sampled at the
// edge, where it still holds the value the bridge shows to that edge.
task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
  int waited;

  @(posedge pclk);
  #DRIVE_DELAY;
  apb_psel    = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite  = write;
  apb_paddr   = address;
  apb_pwdata  = write ? data : 32'h0;
  apb_pstrb   = write ? 4'hF : 4'h0;
  @(posedge pclk);
  #DRIVE_DELAY;
  apb_penable = 1'b1;

  waited = 0;
  do begin
    @(posedge pclk);
    waited++;
  end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
  read_data = apb_prdata;
  error     = apb_pslverr;
  if (apb_pready !== 1'b1)
    bench_error($sformatf("APB access to %03h never completed", address));

  #DRIVE_DELAY;
  apb_psel    = 1'b0;
  apb_penable = 1'b0;
  $fdisplay(log_file, "APB %0t %s %03h %h %b", $time, write ? "W" : "R", address, write ? data : read_data, error);
endtask

task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] ignored;
  logic        error;
  apb_access(1'b1, address, data, ignored, error);
  if (error !== 1'b0)
    bench_error($sformatf("write to %03h ended with PSLVERR", address));
endtask

task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
  logic error;
  apb_access(1'b0, address, 32'h0, data, error);
  if (error !== 1'b0)
    bench_error($sformatf("read of %03h ended with PSLVERR", address));
endtask

// Polls STATUS until the scheduling domain is out of reset and drain
task automatic wait_drain_end;
  logic [31:0] status;
  logic        error;
  int          attempts;

  attempts = 0;
  do begin
    apb_access(1'b0, STATUS_ADDRESS, 32'h0, status, error);
    attempts++;
  end while ((error !== 1'b0 || status[0] !== 1'b0) && attempts < 40);
  if (error !== 1'b0 || status[0] !== 1'b0)
    bench_error("drain window did not end");
endtask

// ============================================================================
// Descriptors, grants and completions
// ============================================================================

task automatic send_descriptor(input logic [7:0] collective, input logic [15:0] total,
                               input logic [15:0] allowed, input logic [7:0] quantum);
  @(posedge sched_clock);
  #DRIVE_DELAY;
  desc_valid = 1'b1;
  desc_data  = {48'h0, quantum, 32'h0, allowed, total, collective};
  do
    @(posedge sched_clock);
  while (desc_ready !== 1'b1);
  #DRIVE_DELAY;
  desc_valid = 1'b0;
  $fdisplay(log_file, "DESC %0t %0d %0d", $time, collective, total);
endtask

logic [39:0] grants [$];
logic [9:0]  completions [$];

always @(posedge sched_clock) begin
  if (grant_valid === 1'b1 && grant_ready === 1'b1) begin
    grants.push_back(grant_data);
    $fdisplay(log_file, "GRANT %0t %h", $time, grant_data);
  end
end

always @(posedge sched_clock) begin
  #DRIVE_DELAY;
  cmpl0_valid = completions.size() > 0;
  if (cmpl0_valid)
    cmpl0_tag = completions.pop_front();
end

task automatic wait_sched_cycles(input int count);
  repeat (count) @(posedge sched_clock);
endtask
