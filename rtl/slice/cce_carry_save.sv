// Wallace reduction of equally wide rows to a sum and a carry row, modulo 2^WIDTH
module cce_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 24
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_after(int levels);
    int count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  assign stage[0] = rows;

  // Each group of three rows becomes a sum row and a shifted carry row
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;
      assign first = stage[level][3 * group];
      assign second = stage[level][3 * group + 1];
      assign third = stage[level][3 * group + 2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
          | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign stage[level + 1][2 * group] = first ^ second ^ third;
      assign stage[level + 1][2 * group + 1] = {majority, 1'b0};
    end
    for (genvar rest = 3 * GROUPS; rest < ROWS; rest++) begin : g_rest
      if (rest < COUNT) begin : g_pass
        assign stage[level + 1][rest - GROUPS] = stage[level][rest];
      end else begin : g_unused
        assign stage[level + 1][rest - GROUPS] = '0;
      end
    end
    for (genvar tail = ROWS - GROUPS; tail < ROWS; tail++) begin : g_tail
      assign stage[level + 1][tail] = '0;
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum = stage[LEVELS][0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = stage[LEVELS][0];
    assign carry = stage[LEVELS][1];
  end

endmodule
