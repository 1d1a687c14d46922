// Multiplicand times a Booth-coded unsigned multiplier plus a constant, modulo 2^WIDTH, through a Wallace tree
module cce_booth_multiplier #(
  parameter int MULTIPLICAND_W = 23,
  parameter int DIGITS = 8,
  parameter int WIDTH = 38,
  parameter bit SIGNED = 1'b0,
  parameter longint unsigned ADDEND = 0
) (
  input  logic [MULTIPLICAND_W-1:0] multiplicand,
  input  logic [DIGITS-1:0][2:0] digits,
  output logic [WIDTH-1:0] product
);

  localparam int TERM_W = MULTIPLICAND_W + 2;
  localparam int ROWS = DIGITS + 1;

  // Each row is a TERM_W-bit signed term with its sign bit inverted, which equals the sign-extended
  // term plus 2^(TERM_W - 1). The constant row takes those offsets back out, so no row carries a
  // sign extension up to WIDTH.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] total;
    total = WIDTH'(ADDEND);
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (TERM_W - 1 + 2 * digit));
    end
    return total;
  endfunction

  logic [TERM_W-1:0] single;
  logic [TERM_W-1:0] double;
  logic [ROWS-1:0][WIDTH-1:0] rows;

  if (SIGNED) begin : g_signed
    assign single = TERM_W'(signed'(multiplicand));
  end else begin : g_unsigned
    assign single = TERM_W'(multiplicand);
  end

  assign double = single << 1;

  // A negative digit adds the complement here and its +1 at the bottom of the next row.
  // The multiplier is unsigned, so the top digit is never negative and needs no +1.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [TERM_W-1:0] magnitude;
    logic [TERM_W-1:0] term;
    assign magnitude = digits[digit][0] ? single : (digits[digit][1] ? double : '0);
    assign term = digits[digit][2] ? ~magnitude : magnitude;
    if (digit == 0) begin : g_first
      assign rows[digit] = WIDTH'({!term[TERM_W-1], term[TERM_W-2:0]});
    end else begin : g_next
      assign rows[digit] = (WIDTH'({!term[TERM_W-1], term[TERM_W-2:0]}) << (2 * digit))
          | (WIDTH'(digits[digit - 1][2]) << (2 * digit - 2));
    end
  end

  assign rows[DIGITS] = constant_row();

  // Wallace reduction: each group of three rows becomes a sum row and a shifted carry row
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

  assign product = stage[LEVELS][0] + stage[LEVELS][1];

endmodule
