// Single-port 256x32 SRAM wrapper; the chip enable is held low during scan shift
module cce_sram_256x32 (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             chip_enable,
  input  logic             write_enable,
  input  logic [7:0]       address,
  input  logic [31:0]   write_data,
  output logic [31:0]   read_data
);

  logic macro_enable;

  assign macro_enable = chip_enable & ~scan_en;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
