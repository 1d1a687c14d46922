// Delay filter of one reply: smoothed delay, base delay and the delay gradient over I1 to I3.
// The gradient divides the delay change by the record's base delay through R(base), formed in I1
// as Booth digits with the one-hot position of the leading one. I2 holds the multiply, and I3
// picks the scaled bits with that one-hot position, saturates them and adds the previous gradient.
module cce_filter
  import cce_pkg::*;
(
  input  logic clk_i2,
  input  logic clk_i3,
  input  logic clk_i4,

  // I1
  input  logic signed [TIME_W:0] change,
  input  logic [2:0] gain,
  input  logic [TIME_W-1:0] srtt,
  input  logic [TIME_W-1:0] base,
  input  logic [TIME_W-1:0] prev,
  input  logic signed [GRAD_W-1:0] grad,

  // I2
  input  logic matched,
  input  logic first,
  input  logic [TIME_W-1:0] delay,

  // I3
  output logic signed [GRAD_W:0] gradient_sum,

  // I4
  output logic [TIME_W-1:0] srtt_next,
  output logic [TIME_W-1:0] base_next,
  output logic [TIME_W-1:0] prev_next,
  output logic signed [GRAD_W-1:0] grad_next
);

  // I1: R(base) and srtt * 2^gain
  logic [TIME_W-1:0] unused_base_lead;
  logic [TIME_W-1:0] base_reach_full;
  logic [7:0][2:0] base_digits;
  logic [TIME_W+6:0] srtt_scaled;

  cce_reciprocal #(
    .WIDTH(TIME_W)
  ) u_base_reciprocal (
    .value(base),
    .lead(unused_base_lead),
    .reach(base_reach_full),
    .digits(base_digits)
  );

  assign srtt_scaled = (TIME_W + 7)'(srtt) << gain;

  // I1: p_base <= j, kept instead of the one-hot position, which I3 takes back from its edge
  logic [22:0] base_reach;
  logic unused_base_top;

  assign {unused_base_top, base_reach} = base_reach_full;

  // I2 registers
  logic signed [TIME_W:0] change_i2;
  logic [2:0] gain_i2;
  logic [TIME_W-1:0] srtt_i2;
  logic [TIME_W+6:0] srtt_scaled_i2;
  logic [TIME_W-1:0] base_i2;
  logic [TIME_W-1:0] prev_i2;
  logic signed [GRAD_W-1:0] grad_i2;
  logic [22:0] base_reach_i2;
  logic [7:0][2:0] base_digits_i2;

  always_ff @(posedge clk_i2) begin
    change_i2 <= change;
    gain_i2 <= gain;
    srtt_i2 <= srtt;
    srtt_scaled_i2 <= srtt_scaled;
    base_i2 <= base;
    prev_i2 <= prev;
    grad_i2 <= grad;
    base_reach_i2 <= base_reach;
    base_digits_i2 <= base_digits;
  end

  // I2: srtt + ((d - srtt) >> g) computed as (d + srtt * 2^g - srtt) >> g
  logic [TIME_W+7:0] srtt_total;
  logic [7:0] unused_srtt_high;
  logic [TIME_W-1:0] srtt_filtered;
  logic [TIME_W-1:0] base_filtered;

  assign srtt_total = (TIME_W + 8)'(delay) + (TIME_W + 8)'(srtt_scaled_i2) - (TIME_W + 8)'(srtt_i2);
  assign {unused_srtt_high, srtt_filtered} = srtt_total >> gain_i2;
  assign base_filtered = delay < base_i2 ? delay : base_i2;

  logic [TIME_W-1:0] srtt_next_i2;
  logic [TIME_W-1:0] base_next_i2;
  logic [TIME_W-1:0] prev_next_i2;

  always_comb begin
    srtt_next_i2 = srtt_i2;
    base_next_i2 = base_i2;
    prev_next_i2 = prev_i2;
    if (matched && first) begin
      srtt_next_i2 = delay;
      base_next_i2 = delay;
      prev_next_i2 = delay;
    end else if (matched) begin
      srtt_next_i2 = srtt_filtered;
      base_next_i2 = base_filtered;
      prev_next_i2 = delay;
    end
  end

  // I2: delay change times R(base)
  logic [39:0] change_product;

  cce_booth_multiplier #(
    .MULTIPLICAND_W(TIME_W + 1),
    .DIGITS(8),
    .WIDTH(40),
    .SIGNED(1'b1)
  ) u_change_product (
    .multiplicand(change_i2),
    .digits(base_digits_i2),
    .product(change_product)
  );

  // I3 registers
  logic matched_i3;
  logic first_i3;
  logic [TIME_W-1:0] srtt_i3;
  logic [TIME_W-1:0] base_i3;
  logic [TIME_W-1:0] prev_i3;
  logic signed [GRAD_W-1:0] grad_i3;
  logic [39:0] change_product_i3;
  logic [22:0] base_reach_i3;

  always_ff @(posedge clk_i3) begin
    matched_i3 <= matched;
    first_i3 <= first;
    srtt_i3 <= srtt_next_i2;
    base_i3 <= base_next_i2;
    prev_i3 <= prev_next_i2;
    grad_i3 <= grad_i2;
    change_product_i3 <= change_product;
    base_reach_i3 <= base_reach_i2;
  end

  // I3: bits 10..0 of product >>> (p_base + 7), selected by the one-hot leading-one position
  // The saturation check takes the product bits j + 17 with p_base <= j.
  logic [TIME_W-1:0] base_lead_i3;
  logic [46:0] extended;
  logic [22:0] sign_differs;
  logic [GRAD_W-1:0] scaled;
  logic fits;

  assign base_lead_i3 = {1'b1, base_reach_i3} & ~{base_reach_i3, 1'b0};
  assign extended = {{7{change_product_i3[39]}}, change_product_i3};
  assign sign_differs = change_product_i3[39:17] ^ {23{change_product_i3[39]}};
  assign fits = (sign_differs & base_reach_i3) == '0;

  always_comb begin
    scaled = '0;
    for (int position = 0; position < TIME_W; position++) begin
      for (int bit_index = 0; bit_index < GRAD_W; bit_index++) begin
        scaled[bit_index] = scaled[bit_index] | (base_lead_i3[position] & extended[bit_index + position + 7]);
      end
    end
  end

  logic signed [GRAD_W-1:0] gradient;
  logic signed [GRAD_W-1:0] grad_next_i3;

  always_comb begin
    if (fits) begin
      gradient = signed'(scaled);
    end else if (change_product_i3[39]) begin
      gradient = -11'sd1024;
    end else begin
      gradient = 11'sd1023;
    end
  end

  always_comb begin
    grad_next_i3 = grad_i3;
    if (matched_i3 && first_i3) begin
      grad_next_i3 = '0;
    end else if (matched_i3) begin
      grad_next_i3 = gradient;
    end
  end

  // The window unit compares the sum of the two latest gradients with the threshold in I3
  assign gradient_sum = gradient + grad_i3;

  // I4 registers
  always_ff @(posedge clk_i4) begin
    srtt_next <= srtt_i3;
    base_next <= base_i3;
    prev_next <= prev_i3;
    grad_next <= grad_next_i3;
  end

endmodule
