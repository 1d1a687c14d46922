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
  // follows the lookup in the cycle of the SRAM data
  typedef logic [127:0][7:0][2:0] table_t;

  function automatic table_t build_table();
    table_t entries;
    for (int mantissa = 0; mantissa < 128; mantissa++) begin
      logic [16:0] padded;
      padded = {1'b0, 15'((1 << 23) / (257 + 2 * mantissa)), 1'b0};
      for (int digit = 0; digit < 8; digit++) begin
        logic [2:0] window;
        window = padded[2*digit+2 -: 3];
        entries[mantissa][digit][2] = window[2];
        entries[mantissa][digit][1] = window == 3'b100 || window == 3'b011;
        entries[mantissa][digit][0] = window[1] ^ window[0];
      end
    end
    return entries;
  endfunction

  localparam table_t TABLE = build_table();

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

  assign digits = TABLE[mantissa];

endmodule
