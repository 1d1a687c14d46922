// Position p of the leading one of a value, one-hot and as a mask of the bits at or above p (0 counts as p = 0)
module cce_leading_one #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] lead,
  output logic [WIDTH-1:0] reach
);

  function automatic int level_count(int width);
    int levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  // Prefix OR from the top, so above[LEVELS][i] = |value[WIDTH-1:i]
  logic [LEVELS:0][WIDTH-1:0] above;

  assign above[0] = value;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index + (1 << level) < WIDTH) begin : g_combine
        assign above[level + 1][bit_index] = above[level][bit_index] | above[level][bit_index + (1 << level)];
      end else begin : g_pass
        assign above[level + 1][bit_index] = above[level][bit_index];
      end
    end
  end

  for (genvar bit_index = 1; bit_index < WIDTH - 1; bit_index++) begin : g_lead
    assign lead[bit_index] = value[bit_index] && !above[LEVELS][bit_index + 1];
  end

  assign lead[WIDTH-1] = value[WIDTH-1];
  assign lead[0] = !above[LEVELS][1];

  // reach[i]: no bit above i is set, so p <= i
  for (genvar bit_index = 0; bit_index < WIDTH - 1; bit_index++) begin : g_reach
    assign reach[bit_index] = !above[LEVELS][bit_index + 1];
  end

  assign reach[WIDTH-1] = 1'b1;

endmodule
