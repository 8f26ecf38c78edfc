// Slice lane buffer: one write port, read through one-hot selects
module cce_slice_buffer #(
  parameter int ENTRIES = 8,
  parameter int INDEX_W = $clog2(ENTRIES),
  parameter int COPIES = 1
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        write_enable,
  input  logic [INDEX_W-1:0]          write_index,
  input  logic [127:0]                write_data,
  input  logic [COPIES*ENTRIES-1:0]   read_select,
  output logic [127:0]                read_data
);

  localparam int PART_W = 128 / COPIES;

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

  // Each copy of the select drives its own part of the lane, to keep the
  // select fan-out low on the path to the partition pins
  for (genvar c = 0; c < COPIES; c++) begin : g_part
    always_comb begin
      read_data[PART_W*c +: PART_W] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        read_data[PART_W*c +: PART_W] = read_data[PART_W*c +: PART_W]
                                      | ({PART_W{read_select[ENTRIES*c + e]}} & entries[e][PART_W*c +: PART_W]);
      end
    end
  end

endmodule
