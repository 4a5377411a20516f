// Lowest set bit of a request vector, as a one-hot grant and as an index.
module slice_first_one #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] request,
  output logic found,
  output logic [WIDTH-1:0] grant,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0] below;                // some request sits under this bit

  // Prefix OR in log steps, so that the depth grows with log2(WIDTH).
  always_comb begin
    logic [WIDTH-1:0] spread;
    spread = request;
    for (int step = 1; step < WIDTH; step = step * 2)
      spread = spread | (spread << step);
    below = spread << 1;
  end

  assign grant = request & ~below;
  assign found = |request;

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++)
      index = index | (grant[i] ? INDEX_BITS'(i) : '0);
  end

endmodule
