// Radix-4 Booth digits of an unsigned value, each as {negative, double, single}
module cce_booth_encoder #(
  parameter int WIDTH = 15
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH/2:0][2:0] digits
);

  localparam int DIGITS = WIDTH / 2 + 1;

  // Bit -1 is zero, and the zeros above the top keep the last digit positive
  logic [2*DIGITS:0] padded;

  assign padded = {(2 * DIGITS - WIDTH)'(0), value, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] window;
    assign window = padded[2*digit+2 -: 3];
    assign digits[digit][2] = window[2];
    assign digits[digit][1] = window == 3'b100 || window == 3'b011;
    assign digits[digit][0] = window[1] ^ window[0];
  end

endmodule
