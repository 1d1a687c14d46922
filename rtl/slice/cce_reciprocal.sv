// Reciprocal R(x) = floor(2^23 / (257 + 2m)), m the seven bits below the leading one, with that one's position
module cce_reciprocal #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] lead,
  output logic [WIDTH-1:0] reach,
  output logic [14:0] reciprocal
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

  assign reciprocal = TABLE[mantissa];

endmodule
