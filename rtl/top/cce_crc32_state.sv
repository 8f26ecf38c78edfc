// CRC-32 register advanced over one flit of zeros
module cce_crc32_state (
  input  logic [31:0] state,
  output logic [31:0] advanced
);

  localparam logic [31:0][31:0] ROWS = cce_crc32_pkg::state_rows();

  for (genvar r = 0; r < 32; r++) begin : g_row
    assign advanced[r] = ^(state & ROWS[r]);
  end

endmodule
