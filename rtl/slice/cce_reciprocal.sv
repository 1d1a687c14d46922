// Reciprocal R(x) = floor(2^23 / (257 + 2m)) as radix-4 Booth digits, m the seven bits below the leading one
module cce_reciprocal #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] lead,
  output logic [WIDTH-1:0] reach,
  output logic [7:0][2:0] digits
);

  // The table holds the Booth digits of R, {negative, double, single} each, so that no encoder
  // follows the lookup in the cycle of the SRAM data. Each entry is a constant of its generate
  // block, which every simulator evaluates, where a constant function over the packed table is not.
  logic [127:0][7:0][2:0] table_digits;

  for (genvar index = 0; index < 128; index++) begin : g_table
    localparam logic [16:0] PADDED = {1'b0, 15'((1 << 23) / (257 + 2 * index)), 1'b0};

    for (genvar digit = 0; digit < 8; digit++) begin : g_digit
      localparam logic [2:0] WINDOW = PADDED[2*digit+2 -: 3];

      assign table_digits[index][digit][2] = WINDOW[2];
      assign table_digits[index][digit][1] = WINDOW == 3'b100 || WINDOW == 3'b011;
      assign table_digits[index][digit][0] = WINDOW[1] ^ WINDOW[0];
    end
  end

  logic [6:0] mantissa;

  cce_leading_one #(
    .WIDTH(WIDTH)
  ) u_leading_one (
    .value(value),
    .lead(lead),
    .reach(reach)
  );

  // Seven bits below the leading one, zero filled
  always_comb begin
    mantissa = '0;
    for (int position = 1; position < WIDTH; position++) begin
      for (int offset = 0; offset < 7; offset++) begin
        if (position - 1 - offset >= 0) begin
          mantissa[6 - offset] = mantissa[6 - offset] | (lead[position] & value[position - 1 - offset]);
        end
      end
    end
  end

  assign digits = table_digits[mantissa];

endmodule
