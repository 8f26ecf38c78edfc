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

  // prefix OR by doubling
  logic [WIDTH-1:0] below;

  always_comb begin
    below = bits;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      below = below | (below << shift);
    end
  end

  assign found = |bits;
  assign onehot = bits & ~(below << 1);

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (onehot[i]) begin
        index = index | INDEX_W'(i);
      end
    end
  end

endmodule
