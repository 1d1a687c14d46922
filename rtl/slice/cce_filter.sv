// Delay filter of one reply: smoothed delay, base delay and the delay gradient over I1 to I3.
// The gradient divides the delay change by the record's base delay, through R(base) formed in I1,
// so the only long chain is one 25x15 multiply in I2 and the shift and saturation in I3.
// A miss keeps every field, and a first sample loads the delay into all three delay fields.
module cce_filter
  import cce_pkg::*;
(
  input  logic clk_i2,
  input  logic clk_i3,
  input  logic clk_i4,

  // I1
  input  logic matched,
  input  logic first,
  input  logic [TIME_W-1:0] delay,
  input  logic [2:0] gain,
  input  logic [TIME_W-1:0] srtt,
  input  logic [TIME_W-1:0] base,
  input  logic [TIME_W-1:0] prev,
  input  logic signed [GRAD_W-1:0] grad,

  // I4
  output logic [TIME_W-1:0] srtt_next,
  output logic [TIME_W-1:0] base_next,
  output logic [TIME_W-1:0] prev_next,
  output logic signed [GRAD_W-1:0] grad_next,
  output logic signed [GRAD_W:0] gradient_sum
);

  // I1: reciprocal of the base delay, delay change
  logic [14:0] base_reciprocal;
  logic [4:0] base_index;
  logic signed [TIME_W:0] change;

  cce_reciprocal #(
    .WIDTH(TIME_W)
  ) u_base_reciprocal (
    .value(base),
    .reciprocal(base_reciprocal),
    .index(base_index)
  );

  assign change = signed'({1'b0, delay}) - signed'({1'b0, prev});

  // I2 registers
  logic matched_i2;
  logic first_i2;
  logic [TIME_W-1:0] delay_i2;
  logic [2:0] gain_i2;
  logic [TIME_W-1:0] srtt_i2;
  logic [TIME_W-1:0] base_i2;
  logic [TIME_W-1:0] prev_i2;
  logic signed [GRAD_W-1:0] grad_i2;
  logic [14:0] base_reciprocal_i2;
  logic [4:0] base_index_i2;
  logic signed [TIME_W:0] change_i2;

  always_ff @(posedge clk_i2) begin
    matched_i2 <= matched;
    first_i2 <= first;
    delay_i2 <= delay;
    gain_i2 <= gain;
    srtt_i2 <= srtt;
    base_i2 <= base;
    prev_i2 <= prev;
    grad_i2 <= grad;
    base_reciprocal_i2 <= base_reciprocal;
    base_index_i2 <= base_index;
    change_i2 <= change;
  end

  // I2: smoothed delay and running minimum
  logic signed [TIME_W:0] error;
  logic [TIME_W-1:0] step;
  logic [TIME_W-1:0] srtt_filtered;
  logic [TIME_W-1:0] base_filtered;
  logic [TIME_W-1:0] srtt_next_i2;
  logic [TIME_W-1:0] base_next_i2;
  logic [TIME_W-1:0] prev_next_i2;

  assign error = signed'({1'b0, delay_i2}) - signed'({1'b0, srtt_i2});
  assign step = TIME_W'(error >>> gain_i2);
  assign srtt_filtered = srtt_i2 + step;
  assign base_filtered = delay_i2 < base_i2 ? delay_i2 : base_i2;

  always_comb begin
    srtt_next_i2 = srtt_i2;
    base_next_i2 = base_i2;
    prev_next_i2 = prev_i2;
    if (matched_i2 && first_i2) begin
      srtt_next_i2 = delay_i2;
      base_next_i2 = delay_i2;
      prev_next_i2 = delay_i2;
    end else if (matched_i2) begin
      srtt_next_i2 = srtt_filtered;
      base_next_i2 = base_filtered;
      prev_next_i2 = delay_i2;
    end
  end

  // I2: delay change times R(base)
  logic signed [39:0] change_product;

  assign change_product = change_i2 * signed'({1'b0, base_reciprocal_i2});

  // I3 registers
  logic matched_i3;
  logic first_i3;
  logic [TIME_W-1:0] srtt_i3;
  logic [TIME_W-1:0] base_i3;
  logic [TIME_W-1:0] prev_i3;
  logic signed [GRAD_W-1:0] grad_i3;
  logic signed [39:0] change_product_i3;
  logic [4:0] base_index_i3;

  always_ff @(posedge clk_i3) begin
    matched_i3 <= matched_i2;
    first_i3 <= first_i2;
    srtt_i3 <= srtt_next_i2;
    base_i3 <= base_next_i2;
    prev_i3 <= prev_next_i2;
    grad_i3 <= grad_i2;
    change_product_i3 <= change_product;
    base_index_i3 <= base_index_i2;
  end

  // I3: scale to 1/256 and saturate to 11 bits
  logic signed [39:0] scaled;
  logic signed [GRAD_W-1:0] gradient;
  logic signed [GRAD_W-1:0] grad_next_i3;
  logic signed [GRAD_W:0] gradient_sum_i3;

  assign scaled = change_product_i3 >>> (base_index_i3 + 6'd7);

  always_comb begin
    if (scaled > 40'sd1023) begin
      gradient = 11'sd1023;
    end else if (scaled < -40'sd1024) begin
      gradient = -11'sd1024;
    end else begin
      gradient = scaled[GRAD_W-1:0];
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

  // The window unit compares the sum of the two latest gradients in I4
  assign gradient_sum_i3 = gradient + grad_i3;

  // I4 registers
  always_ff @(posedge clk_i4) begin
    srtt_next <= srtt_i3;
    base_next <= base_i3;
    prev_next <= prev_i3;
    grad_next <= grad_next_i3;
    gradient_sum <= gradient_sum_i3;
  end

endmodule
