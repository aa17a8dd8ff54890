// ----------------------------------------------------------------------------
// csched_ram_256x34.sv    Single-port 256x34 RAM macro wrapper
// ----------------------------------------------------------------------------

module csched_ram_256x34 (
  input  logic        clock,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  fakeram7_256x34 u_macro (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
