// Slice command registers at the partition boundary, and the read-fill stage
module cce_slice_command (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       ri_valid,
  input  logic [1:0] ri_bank,
  input  logic [7:0] ri_addr,
  input  logic       hi_write,
  input  logic [1:0] hi_write_idx,
  input  logic [1:0] hi_bank,
  input  logic [7:0] hi_addr,
  input  logic       ro_read,
  input  logic [1:0] ro_bank,
  input  logic [7:0] ro_addr,
  input  logic [2:0] ro_idx,
  input  logic [2:0] ro_sel,
  input  logic       ho_read,
  input  logic [1:0] ho_bank,
  input  logic [7:0] ho_addr,
  input  logic [2:0] ho_idx,
  input  logic [2:0] ho_sel,

  // access stage, used at the next edge
  output logic       ri_valid_q,
  output logic [1:0] ri_bank_q,
  output logic [7:0] ri_addr_q,
  output logic       hi_write_q,
  output logic [1:0] hi_write_idx_q,
  output logic [1:0] hi_bank_q,
  output logic [7:0] hi_addr_q,
  output logic       ro_read_q,
  output logic [1:0] ro_bank_q,
  output logic [7:0] ro_addr_q,
  output logic       ho_read_q,
  output logic [1:0] ho_bank_q,
  output logic [7:0] ho_addr_q,

  // fill stage, one edge after the bank access
  output logic       ro_fill,
  output logic [1:0] ro_fill_bank,
  output logic [2:0] ro_fill_idx,
  output logic       ho_fill,
  output logic [1:0] ho_fill_bank,
  output logic [2:0] ho_fill_idx,

  // buffer selects
  output logic [2:0] ro_sel_q,
  output logic [2:0] ho_sel_q
);

  logic [2:0] ro_idx_q;
  logic [2:0] ho_idx_q;
  logic       ri_clk;
  logic       hi_clk;
  logic       ro_clk;
  logic       ho_clk;
  logic       ro_fill_clk;
  logic       ho_fill_clk;

  // valids and selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ri_valid_q <= 1'b0;
      hi_write_q <= 1'b0;
      ro_read_q  <= 1'b0;
      ho_read_q  <= 1'b0;
      ro_fill    <= 1'b0;
      ho_fill    <= 1'b0;
      ro_sel_q   <= 3'd0;
      ho_sel_q   <= 3'd0;
    end else begin
      ri_valid_q <= ri_valid;
      hi_write_q <= hi_write;
      ro_read_q  <= ro_read;
      ho_read_q  <= ho_read;
      ro_fill    <= ro_read_q;
      ho_fill    <= ho_read_q;
      ro_sel_q   <= ro_sel;
      ho_sel_q   <= ho_sel;
    end
  end

  // ring-in fields
  cce_clock_gate u_ri_gate (
    .clk       (clk),
    .enable    (ri_valid),
    .scan_en   (scan_en),
    .gated_clk (ri_clk)
  );

  always_ff @(posedge ri_clk) begin
    ri_bank_q <= ri_bank;
    ri_addr_q <= ri_addr;
  end

  // host-in fields
  cce_clock_gate u_hi_gate (
    .clk       (clk),
    .enable    (hi_write),
    .scan_en   (scan_en),
    .gated_clk (hi_clk)
  );

  always_ff @(posedge hi_clk) begin
    hi_write_idx_q <= hi_write_idx;
    hi_bank_q      <= hi_bank;
    hi_addr_q      <= hi_addr;
  end

  // ring-out fields
  cce_clock_gate u_ro_gate (
    .clk       (clk),
    .enable    (ro_read),
    .scan_en   (scan_en),
    .gated_clk (ro_clk)
  );

  always_ff @(posedge ro_clk) begin
    ro_bank_q <= ro_bank;
    ro_addr_q <= ro_addr;
    ro_idx_q  <= ro_idx;
  end

  cce_clock_gate u_ro_fill_gate (
    .clk       (clk),
    .enable    (ro_read_q),
    .scan_en   (scan_en),
    .gated_clk (ro_fill_clk)
  );

  always_ff @(posedge ro_fill_clk) begin
    ro_fill_bank <= ro_bank_q;
    ro_fill_idx  <= ro_idx_q;
  end

  // host-out fields
  cce_clock_gate u_ho_gate (
    .clk       (clk),
    .enable    (ho_read),
    .scan_en   (scan_en),
    .gated_clk (ho_clk)
  );

  always_ff @(posedge ho_clk) begin
    ho_bank_q <= ho_bank;
    ho_addr_q <= ho_addr;
    ho_idx_q  <= ho_idx;
  end

  cce_clock_gate u_ho_fill_gate (
    .clk       (clk),
    .enable    (ho_read_q),
    .scan_en   (scan_en),
    .gated_clk (ho_fill_clk)
  );

  always_ff @(posedge ho_fill_clk) begin
    ho_fill_bank <= ho_bank_q;
    ho_fill_idx  <= ho_idx_q;
  end

endmodule
