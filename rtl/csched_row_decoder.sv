// ----------------------------------------------------------------------------
// csched_row_decoder.sv    Enabled 8-to-256 one-hot decoder
// ----------------------------------------------------------------------------

module csched_row_decoder (
  input  logic         enable,
  input  logic [7:0]   row,
  output logic [255:0] select
);

  logic [15:0] high;
  logic [15:0] low;

  // Nibble predecode
  for (genvar n = 0; n < 16; n++) begin : predecode
    assign high[n] = enable & (row[7:4] == 4'(n));
    assign low[n]  = row[3:0] == 4'(n);
  end

  for (genvar i = 0; i < 256; i++) begin : line
    assign select[i] = high[i / 16] & low[i % 16];
  end

endmodule
