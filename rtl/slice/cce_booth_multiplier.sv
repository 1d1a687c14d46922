// Multiplicand times a Booth-coded unsigned multiplier plus one addend row, modulo 2^WIDTH
module cce_booth_multiplier #(
  parameter int MULTIPLICAND_W = 23,
  parameter int DIGITS = 8,
  parameter int WIDTH = 38,
  parameter bit SIGNED = 1'b0
) (
  input  logic [MULTIPLICAND_W-1:0] multiplicand,
  input  logic [DIGITS-1:0][2:0] digits,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] product
);

  logic [WIDTH-1:0] single;
  logic [WIDTH-1:0] double;
  logic [DIGITS:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;

  if (SIGNED) begin : g_signed
    assign single = WIDTH'(signed'(multiplicand));
  end else begin : g_unsigned
    assign single = WIDTH'(multiplicand);
  end

  assign double = single << 1;

  // A negative digit adds the complement here and its +1 at the bottom of the next row.
  // The multiplier is unsigned, so the top digit is never negative and needs no +1.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [WIDTH-1:0] magnitude;
    logic [WIDTH-1:0] term;
    assign magnitude = digits[digit][0] ? single : (digits[digit][1] ? double : '0);
    assign term = digits[digit][2] ? ~magnitude : magnitude;
    if (digit == 0) begin : g_first
      assign rows[digit] = term;
    end else begin : g_next
      assign rows[digit] = (term << (2 * digit)) | (WIDTH'(digits[digit - 1][2]) << (2 * digit - 2));
    end
  end

  assign rows[DIGITS] = addend;

  cce_carry_save #(
    .ROWS(DIGITS + 1),
    .WIDTH(WIDTH)
  ) u_carry_save (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

  assign product = sum + carry;

endmodule
