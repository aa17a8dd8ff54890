// ----------------------------------------------------------------------------
// csched_tb_pkg.sv    Testbench constants, formats and model functions
// ----------------------------------------------------------------------------

package csched_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int PORTS           = 64;
  localparam int TREES           = 16;
  localparam int COLLECTIVES     = 256;
  localparam int TAGS            = 1024;
  localparam int RESIDENTS       = 4;
  localparam int DRAIN_CYCLES    = 256;
  localparam int FULL_COST       = 4095;
  localparam int THRESHOLD_RESET = 'h7FFF;
  localparam int SHIFT_RESET     = 1;
  localparam int ID_VALUE        = 'h43534348;

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID                = 12'h000;
  localparam logic [11:0] ADDRESS_CAPABILITY        = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL              = 12'h008;
  localparam logic [11:0] ADDRESS_HOLD_THRESHOLD    = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS            = 12'h010;
  localparam logic [11:0] ADDRESS_GRANT_COUNT       = 12'h020;
  localparam logic [11:0] ADDRESS_RETIRE_COUNT      = 12'h024;
  localparam logic [11:0] ADDRESS_TELEM_DROP_COUNT  = 12'h028;
  localparam logic [11:0] ADDRESS_CMPL_STRAY_COUNT  = 12'h02C;
  localparam logic [11:0] ADDRESS_DESC_REJECT_COUNT = 12'h030;
  localparam logic [11:0] ADDRESS_OUTSTANDING       = 12'h034;
  localparam logic [11:0] ADDRESS_ACTIVE            = 12'h040;
  localparam logic [11:0] ADDRESS_TREE_MASK         = 12'h100;
  localparam logic [11:0] ADDRESS_COST              = 12'h180;
  localparam logic [11:0] ADDRESS_AVERAGE           = 12'h200;

  localparam int STATUS_DRAIN          = 0;
  localparam int STATUS_RATE           = 1;
  localparam int STATUS_INTAKE_WAITING = 2;

  // --------------------------------------------------------------------------
  // Vector record operations
  // --------------------------------------------------------------------------

  localparam logic [7:0] OP_END             = 8'h00;
  localparam logic [7:0] OP_MASK            = 8'h01;
  localparam logic [7:0] OP_SHIFT           = 8'h02;
  localparam logic [7:0] OP_THRESHOLD       = 8'h03;
  localparam logic [7:0] OP_SAMPLES         = 8'h04;
  localparam logic [7:0] OP_IDLE            = 8'h05;
  localparam logic [7:0] OP_EXPECT_AVERAGE  = 8'h06;
  localparam logic [7:0] OP_EXPECT_COST     = 8'h07;
  localparam logic [7:0] OP_DESCRIPTOR      = 8'h08;
  localparam logic [7:0] OP_EXPECT_TREE     = 8'h09;
  localparam logic [7:0] OP_EXPECT_SHARE    = 8'h0A;
  localparam logic [7:0] OP_EXPECT_REGISTER = 8'h0B;
  localparam logic [7:0] OP_DRAIN           = 8'h0C;
  localparam logic [7:0] OP_RESET           = 8'h0D;
  localparam logic [7:0] OP_COMPLETE        = 8'h0E;
  localparam logic [7:0] OP_STRAY           = 8'h0F;
  localparam logic [7:0] OP_WAIT_GRANTS     = 8'h10;
  localparam logic [7:0] OP_MANUAL          = 8'h11;
  localparam logic [7:0] OP_CASE            = 8'h12;

  // --------------------------------------------------------------------------
  // Descriptor and grant formats
  // --------------------------------------------------------------------------

  function automatic logic [127:0] descriptor_word(input int collective, input int total,
                                                   input logic [15:0] allowed, input logic [31:0] weights,
                                                   input int quantum, input logic [47:0] reserved);
    logic [127:0] word;
    word          = '0;
    word[7:0]     = collective[7:0];
    word[23:8]    = total[15:0];
    word[39:24]   = allowed;
    word[71:40]   = weights;
    word[79:72]   = quantum[7:0];
    word[127:80]  = reserved;
    return word;
  endfunction

  function automatic int grant_collective(input logic [39:0] grant); return int'(grant[7:0]);   endfunction
  function automatic int grant_tree      (input logic [39:0] grant); return int'(grant[11:8]);  endfunction
  function automatic int grant_tag       (input logic [39:0] grant); return int'(grant[21:12]); endfunction
  function automatic int grant_sequence  (input logic [39:0] grant); return int'(grant[37:22]); endfunction

  // --------------------------------------------------------------------------
  // Model functions
  // --------------------------------------------------------------------------

  function automatic logic [11:0] average_update(input logic [11:0] average, input logic [11:0] sample,
                                                 input int average_shift);
    logic signed [12:0] difference;
    logic signed [12:0] step;
    difference = $signed({1'b0, sample}) - $signed({1'b0, average});
    step       = difference >>> (average_shift + 1);
    return 12'(average + step);
  endfunction

  function automatic int weighted_cost(input int cost, input int weight);
    return cost << weight;
  endfunction

endpackage
