// Four chunk-buffer banks, each driven by whichever stream's command names it
module cce_slice_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ri_valid,
  input  logic [1:0]   ri_bank,
  input  logic [7:0]   ri_addr,
  input  logic [127:0] ri_data,
  input  logic         hi_write,
  input  logic [1:0]   hi_bank,
  input  logic [7:0]   hi_addr,
  input  logic [127:0] hi_data,
  input  logic         ro_read,
  input  logic [1:0]   ro_bank,
  input  logic [7:0]   ro_addr,
  input  logic         ho_read,
  input  logic [1:0]   ho_bank,
  input  logic [7:0]   ho_addr,

  input  logic [1:0]   ro_fill_bank,
  input  logic [1:0]   ho_fill_bank,
  output logic [127:0] ro_fill_data,
  output logic [127:0] ho_fill_data
);

  logic [127:0] read_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         ring_in_hit;
    logic         host_in_hit;
    logic         ring_out_hit;
    logic         host_out_hit;
    logic         chip_enable;
    logic         write_enable;
    logic [7:0]   address;
    logic [127:0] write_data;

    assign ring_in_hit  = ri_valid && (ri_bank == 2'(b));
    assign host_in_hit  = hi_write && (hi_bank == 2'(b));
    assign ring_out_hit = ro_read && (ro_bank == 2'(b));
    assign host_out_hit = ho_read && (ho_bank == 2'(b));

    assign chip_enable  = ring_in_hit | host_in_hit | ring_out_hit | host_out_hit;
    assign write_enable = ring_in_hit | host_in_hit;

    // The hits are one-hot, so an AND-OR mux is enough
    assign address = ({8{ring_in_hit}} & ri_addr)
                   | ({8{host_in_hit}} & hi_addr)
                   | ({8{ring_out_hit}} & ro_addr)
                   | ({8{host_out_hit}} & ho_addr);

    assign write_data = ring_in_hit ? ri_data : hi_data;

    cce_sram_256x128 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[b])
    );

`ifndef SYNTHESIS
    bank_one_access : assert property (
      @(posedge clk) disable iff (!rst_n)
      $onehot0({ring_in_hit, host_in_hit, ring_out_hit, host_out_hit})
    ) else $error("bank %0d: two accesses at one edge (ri %b hi %b ro %b ho %b)",
                  b, ring_in_hit, host_in_hit, ring_out_hit, host_out_hit);
`endif
  end

  assign ro_fill_data = read_data[ro_fill_bank];
  assign ho_fill_data = read_data[ho_fill_bank];

endmodule
