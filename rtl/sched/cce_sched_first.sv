// Lowest set bit of a vector, as a one-hot and as an index
module cce_sched_first #(
  parameter int WIDTH = 128,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [WIDTH-1:0]   onehot,
  output logic [INDEX_W-1:0] index
);

  // We search groups of eight bits and then the first group with a bit set, which
  // keeps the 128-bit searches to a few gates on each path.
  localparam int GROUP_W = 8;
  localparam int GROUPS = (WIDTH + GROUP_W - 1) / GROUP_W;
  localparam int GROUP_INDEX_W = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  logic [GROUPS*GROUP_W-1:0]       padded;
  logic [GROUPS-1:0]               group_any;
  logic [GROUPS-1:0]               group_first;
  logic [GROUPS-1:0][GROUP_W-1:0]  inner_first;
  logic [GROUPS-1:0][2:0]          inner_index;
  logic [GROUPS*GROUP_W-1:0]       wide_onehot;
  logic [GROUP_INDEX_W-1:0]        group_index;
  logic [2:0]                      low_index;

  assign padded = (GROUPS * GROUP_W)'(bits);

  // first bit inside each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP_W-1:0] below;
      group_any[g] = |padded[g*GROUP_W +: GROUP_W];
      below = '0;
      for (int b = 1; b < GROUP_W; b++) begin
        below[b] = below[b-1] | padded[g*GROUP_W + b - 1];
      end
      inner_first[g] = padded[g*GROUP_W +: GROUP_W] & ~below;
      inner_index[g] = '0;
      for (int b = 0; b < GROUP_W; b++) begin
        if (inner_first[g][b]) begin
          inner_index[g] = inner_index[g] | 3'(b);
        end
      end
    end
  end

  // first group
  always_comb begin
    logic [GROUPS-1:0] earlier;
    earlier = '0;
    for (int g = 1; g < GROUPS; g++) begin
      earlier[g] = earlier[g-1] | group_any[g-1];
    end
    group_first = group_any & ~earlier;
  end

  // one-hot and index
  always_comb begin
    group_index = '0;
    low_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      wide_onehot[g*GROUP_W +: GROUP_W] = group_first[g] ? inner_first[g] : '0;
      if (group_first[g]) begin
        group_index = group_index | GROUP_INDEX_W'(g);
        low_index = low_index | inner_index[g];
      end
    end
  end

  assign found = |group_any;
  assign onehot = wide_onehot[WIDTH-1:0];

  if (GROUPS > 1) begin : g_wide
    assign index = INDEX_W'({group_index, low_index});
  end else begin : g_narrow
    logic unused_group;

    assign unused_group = ^group_index;
    assign index = INDEX_W'(low_index);
  end

  logic unused_padding;

  assign unused_padding = ^wide_onehot;

endmodule
