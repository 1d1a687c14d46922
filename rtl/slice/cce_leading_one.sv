// Leading-one index of a value and the value shifted left until that one is its top bit
module cce_leading_one #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] value,
  output logic [4:0] index,
  output logic [WIDTH-1:0] normalized
);

  logic [5:0][31:0] stage;
  logic [4:0] zero_count;

  // Left-aligned in 32 bits
  assign stage[5] = 32'(value) << (32 - WIDTH);

  // Shift by 16, 8, 4, 2, 1 when the top bits are zero
  for (genvar level = 4; level >= 0; level--) begin : g_level
    assign zero_count[level] = stage[level + 1][31 -: (1 << level)] == '0;
    assign stage[level] = zero_count[level] ? stage[level + 1] << (1 << level) : stage[level + 1];
  end

  assign normalized = stage[0][31 -: WIDTH];

  // A zero value gives index 0, as the reciprocal expects
  assign index = stage[0][31] ? 5'(WIDTH - 1) - zero_count : 5'd0;

endmodule
