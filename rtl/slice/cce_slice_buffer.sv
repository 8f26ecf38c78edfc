// Slice lane buffer: one write port, read through a one-hot select
module cce_slice_buffer #(
  parameter int ENTRIES = 8,
  parameter int INDEX_W = $clog2(ENTRIES)
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        write_enable,
  input  logic [INDEX_W-1:0]          write_index,
  input  logic [127:0]                write_data,
  input  logic [ENTRIES-1:0]          read_select,
  output logic [127:0]                read_data
);

  logic [127:0] entries [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_enable;
    logic         entry_clk;
    logic [127:0] value;

    assign entry_enable = write_enable && (write_index == INDEX_W'(e));

    cce_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[e] = value;
  end

  // one-hot read
  always_comb begin
    read_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_data = read_data | ({128{read_select[e]}} & entries[e]);
    end
  end

endmodule
