// Reciprocal R(x) = floor(2^23 / (257 + 2m)), m the seven bits below the leading one p, so 1/x is about R / 2^(p + 15)
module cce_reciprocal #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] value,
  output logic [14:0] reciprocal,
  output logic [4:0] index
);

  typedef logic [127:0][14:0] table_t;

  function automatic table_t build_table();
    table_t entries;
    for (int mantissa = 0; mantissa < 128; mantissa++) begin
      entries[mantissa] = 15'((1 << 23) / (257 + 2 * mantissa));
    end
    return entries;
  endfunction

  localparam table_t TABLE = build_table();

  logic [WIDTH-1:0] normalized;
  logic [6:0] mantissa;
  logic unused_leading;
  logic [WIDTH-9:0] unused_trailing;

  cce_leading_one #(
    .WIDTH(WIDTH)
  ) u_leading_one (
    .value(value),
    .index(index),
    .normalized(normalized)
  );

  assign {unused_leading, mantissa, unused_trailing} = normalized;
  assign reciprocal = TABLE[mantissa];

endmodule
