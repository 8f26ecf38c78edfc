// CRC-32 contribution of DATA_W flit bits from bit OFFSET on, the rest of the flit zero
module cce_crc32_data #(
  parameter int DATA_W = 512,
  parameter int OFFSET = 0
) (
  input  logic [DATA_W-1:0] data,
  output logic [31:0]       contribution
);

  localparam logic [31:0][cce_crc32_pkg::FLIT_BITS-1:0] ROWS = cce_crc32_pkg::data_rows();

  for (genvar r = 0; r < 32; r++) begin : g_row
    assign contribution[r] = ^(data & ROWS[r][OFFSET +: DATA_W]);
  end

endmodule
