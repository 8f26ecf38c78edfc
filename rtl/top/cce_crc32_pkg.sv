// CRC-32 (Ethernet, reflected) as matrices over one 512-bit flit
package cce_crc32_pkg;

  localparam int FLIT_BITS = 512;
  localparam logic [31:0] POLY_REFLECTED = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // one bit time with a zero input bit
  function automatic logic [31:0] crc_step(input logic [31:0] value);
    logic [31:0] shifted;
    shifted = value >> 1;
    if (value[0]) begin
      shifted = shifted ^ POLY_REFLECTED;
    end
    return shifted;
  endfunction

  // Flit bit t enters the register at bit 0 just before step t, so its
  // effect on the result is register bit 0 advanced by 512 - t steps.
  function automatic logic [31:0][FLIT_BITS-1:0] data_rows();
    logic [31:0][FLIT_BITS-1:0] rows;
    logic [31:0] column;
    column = 32'd1;
    for (int t = FLIT_BITS - 1; t >= 0; t--) begin
      column = crc_step(column);
      for (int r = 0; r < 32; r++) begin
        rows[r][t] = column[r];
      end
    end
    return rows;
  endfunction

  // register bit i advanced over a flit of zeros
  function automatic logic [31:0][31:0] state_rows();
    logic [31:0][31:0] rows;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = 32'd1 << i;
      for (int t = 0; t < FLIT_BITS; t++) begin
        column = crc_step(column);
      end
      for (int r = 0; r < 32; r++) begin
        rows[r][i] = column[r];
      end
    end
    return rows;
  endfunction

  // the initial value advanced over one flit, used for the head flit
  function automatic logic [31:0] init_advanced();
    logic [31:0] value;
    value = CRC_INIT;
    for (int t = 0; t < FLIT_BITS; t++) begin
      value = crc_step(value);
    end
    return value;
  endfunction

endpackage
