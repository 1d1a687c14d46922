// Window update of one reply over I1 to I4: additive increase a/W, or a decrease by the factor
// f = min(excess * beta / srtt, fmax), at most once per round trip, then the class clamp.
// R(W) and R(srtt) are formed in I1 as Booth digits with the one-hot position of their leading
// one, so after the match the decrease chain holds excess * R(srtt) in I2, times beta and the
// shift in I3, and W * (256 - f) with the clamp in I4. The case and every other candidate window
// are settled in I3, so I4 ends in one AND-OR select.
module cce_window
  import cce_pkg::*;
#(
  parameter bit ECO_DECREASE = 1'b0
) (
  input  logic clk_i2,
  input  logic clk_i3,
  input  logic clk_i4,

  // I1
  input  logic [22:0] excess_low,
  input  logic [TIME_W-1:0] rx,
  input  logic [WIN_W-1:0] window,
  input  logic [TIME_W-1:0] srtt,
  input  logic [TIME_W-1:0] tdec,
  input  logic [TIME_W-1:0] target,
  input  logic [15:0] increase_step,
  input  logic [7:0] beta,
  input  logic [7:0] fmax,
  input  logic [WIN_W-1:0] wmin,
  input  logic [WIN_W-1:0] wmax,
  input  logic signed [GRAD_W-1:0] gth,

  // I2
  input  logic matched,
  input  logic first,
  input  logic [TIME_W-1:0] delay,

  // I3
  input  logic signed [GRAD_W:0] gradient_sum,

  // I4
  output logic [WIN_W-1:0] window_next,
  output logic [TIME_W-1:0] tdec_next,
  output logic increase,
  output logic decrease,
  output logic guard_hold
);

  // One level of full adders: three rows in, a sum row and a carry row out, modulo 2^(WIN_W + 10)
  function automatic logic [1:0][WIN_W+9:0] compress(
    input logic [WIN_W+9:0] row_a,
    input logic [WIN_W+9:0] row_b,
    input logic [WIN_W+9:0] row_c
  );
    logic [WIN_W+9:0] majority;
    majority = (row_a & row_b) | (row_a & row_c) | (row_b & row_c);
    return {majority << 1, row_a ^ row_b ^ row_c};
  endfunction

  // I1: reciprocals of the window and the smoothed delay
  logic [WIN_W-1:0] window_lead;
  logic [WIN_W-1:0] unused_window_reach;
  logic [7:0][2:0] window_digits;
  logic [TIME_W-1:0] unused_srtt_lead;
  logic [TIME_W-1:0] srtt_reach_full;
  logic [7:0][2:0] srtt_digits;

  cce_reciprocal #(
    .WIDTH(WIN_W)
  ) u_window_reciprocal (
    .value(window),
    .lead(window_lead),
    .reach(unused_window_reach),
    .digits(window_digits)
  );

  cce_reciprocal #(
    .WIDTH(TIME_W)
  ) u_srtt_reciprocal (
    .value(srtt),
    .lead(unused_srtt_lead),
    .reach(srtt_reach_full),
    .digits(srtt_digits)
  );

  // I1: p_srtt <= j, kept instead of the one-hot position, which I3 takes back from its edge
  logic [22:0] srtt_reach;
  logic unused_srtt_top;

  assign {unused_srtt_top, srtt_reach} = srtt_reach_full;

  // I1: class factors as Booth digits
  logic [4:0][2:0] beta_digits;
  logic [8:0] full_multiplier;
  logic [4:0][2:0] full_digits;

  cce_booth_encoder #(
    .WIDTH(8)
  ) u_beta_digits (
    .value(beta),
    .digits(beta_digits)
  );

  assign full_multiplier = 9'd256 - {1'b0, fmax};

  cce_booth_encoder #(
    .WIDTH(9)
  ) u_full_digits (
    .value(full_multiplier),
    .digits(full_digits)
  );

  // I2 registers
  logic [22:0] excess_low_i2;
  logic [TIME_W-1:0] rx_i2;
  logic [WIN_W-1:0] window_i2;
  logic [TIME_W-1:0] srtt_i2;
  logic [TIME_W-1:0] tdec_i2;
  logic [TIME_W-1:0] target_i2;
  logic [15:0] increase_step_i2;
  logic [7:0] fmax_i2;
  logic [WIN_W-1:0] wmin_i2;
  logic [WIN_W-1:0] wmax_i2;
  logic signed [GRAD_W-1:0] gth_i2;
  logic [WIN_W-1:0] window_lead_i2;
  logic [7:0][2:0] window_digits_i2;
  logic [22:0] srtt_reach_i2;
  logic [7:0][2:0] srtt_digits_i2;
  logic [4:0][2:0] beta_digits_i2;
  logic [4:0][2:0] full_digits_i2;

  always_ff @(posedge clk_i2) begin
    excess_low_i2 <= excess_low;
    rx_i2 <= rx;
    window_i2 <= window;
    srtt_i2 <= srtt;
    tdec_i2 <= tdec;
    target_i2 <= target;
    increase_step_i2 <= increase_step;
    fmax_i2 <= fmax;
    wmin_i2 <= wmin;
    wmax_i2 <= wmax;
    gth_i2 <= gth;
    window_lead_i2 <= window_lead;
    window_digits_i2 <= window_digits;
    srtt_reach_i2 <= srtt_reach;
    srtt_digits_i2 <= srtt_digits;
    beta_digits_i2 <= beta_digits;
    full_digits_i2 <= full_digits;
  end

  // I2: case conditions
  logic no_excess;
  logic immediate;
  logic [TIME_W-1:0] since;
  logic guarded;

  assign no_excess = delay <= target_i2;
  assign immediate = ECO_DECREASE && {1'b0, delay} > {target_i2, 1'b0};
  assign since = rx_i2 - tdec_i2;
  assign guarded = since < srtt_i2;

  // I2: products with the reciprocals
  logic [37:0] excess_product;
  logic [30:0] increase_product;
  logic [15:0] increase_high;
  logic [14:0] unused_increase_fraction;

  cce_booth_multiplier #(
    .MULTIPLICAND_W(23),
    .DIGITS(8),
    .WIDTH(38)
  ) u_excess_product (
    .multiplicand(excess_low_i2),
    .digits(srtt_digits_i2),
    .product(excess_product)
  );

  cce_booth_multiplier #(
    .MULTIPLICAND_W(16),
    .DIGITS(8),
    .WIDTH(31)
  ) u_increase_product (
    .multiplicand(increase_step_i2),
    .digits(window_digits_i2),
    .product(increase_product)
  );

  assign {increase_high, unused_increase_fraction} = increase_product;

  // I2: decrease at the full factor, W - floor(W * fmax / 256) = (W * (256 - fmax) + 255) >> 8
  logic [WIN_W+7:0] full_product;
  logic [WIN_W-1:0] full_decrease;
  logic [7:0] unused_full_fraction;

  cce_booth_multiplier #(
    .MULTIPLICAND_W(WIN_W),
    .DIGITS(5),
    .WIDTH(WIN_W + 8),
    .ADDEND(255)
  ) u_full_product (
    .multiplicand(window_i2),
    .digits(full_digits_i2),
    .product(full_product)
  );

  assign {full_decrease, unused_full_fraction} = full_product;

  // I2: window clamp terms shared by the later stages
  logic [WIN_W+1:0] triple_window;
  logic inverted;
  logic signed [WIN_W+1:0] headroom_high;
  logic signed [WIN_W+1:0] headroom_low;
  logic [WIN_W+9:0] limit_high;
  logic [WIN_W+9:0] limit_low;
  logic [WIN_W-1:0] hold_window;

  assign triple_window = {1'b0, window_i2, 1'b0} + (WIN_W + 2)'(window_i2);
  assign inverted = wmax_i2 < wmin_i2;
  assign headroom_high = signed'((WIN_W + 2)'(wmax_i2)) - signed'((WIN_W + 2)'(window_i2));
  assign headroom_low = signed'((WIN_W + 2)'(wmin_i2)) - signed'((WIN_W + 2)'(window_i2));
  assign limit_high = -(((WIN_W + 10)'(wmax_i2) + 1'b1) << 8);
  assign limit_low = -((WIN_W + 10)'(wmin_i2) << 8);

  cce_window_clamp u_hold_clamp (
    .value(window_i2),
    .above(window_i2 > wmax_i2),
    .below(window_i2 < wmin_i2),
    .inverted(inverted),
    .wmin(wmin_i2),
    .wmax(wmax_i2),
    .clamped(hold_window)
  );

  // I3 registers
  logic matched_i3;
  logic first_i3;
  logic [TIME_W-1:0] rx_i3;
  logic [WIN_W-1:0] window_i3;
  logic [TIME_W-1:0] tdec_i3;
  logic [7:0] fmax_i3;
  logic [WIN_W-1:0] wmin_i3;
  logic [WIN_W-1:0] wmax_i3;
  logic signed [GRAD_W-1:0] gth_i3;
  logic [37:0] excess_product_i3;
  logic [4:0][2:0] beta_digits_i3;
  logic [22:0] srtt_reach_i3;
  logic [15:0] increase_high_i3;
  logic [WIN_W-1:0] window_lead_i3;
  logic [WIN_W-1:0] full_decrease_i3;
  logic [WIN_W+1:0] triple_window_i3;
  logic inverted_i3;
  logic signed [WIN_W+1:0] headroom_high_i3;
  logic signed [WIN_W+1:0] headroom_low_i3;
  logic [WIN_W+9:0] limit_high_i3;
  logic [WIN_W+9:0] limit_low_i3;
  logic [WIN_W-1:0] hold_window_i3;
  logic no_excess_i3;
  logic immediate_i3;
  logic guarded_i3;

  always_ff @(posedge clk_i3) begin
    matched_i3 <= matched;
    first_i3 <= first;
    rx_i3 <= rx_i2;
    window_i3 <= window_i2;
    tdec_i3 <= tdec_i2;
    fmax_i3 <= fmax_i2;
    wmin_i3 <= wmin_i2;
    wmax_i3 <= wmax_i2;
    gth_i3 <= gth_i2;
    excess_product_i3 <= excess_product;
    beta_digits_i3 <= beta_digits_i2;
    srtt_reach_i3 <= srtt_reach_i2;
    increase_high_i3 <= increase_high;
    window_lead_i3 <= window_lead_i2;
    full_decrease_i3 <= full_decrease;
    triple_window_i3 <= triple_window;
    inverted_i3 <= inverted;
    headroom_high_i3 <= headroom_high;
    headroom_low_i3 <= headroom_low;
    limit_high_i3 <= limit_high;
    limit_low_i3 <= limit_low;
    hold_window_i3 <= hold_window;
    no_excess_i3 <= no_excess;
    immediate_i3 <= immediate;
    guarded_i3 <= guarded;
  end

  // I3: factor before the cap, bits 7..0 of product >> (p_srtt + 15) and whether any bit above is set.
  // The overflow check takes the product bits j + 23 with p_srtt <= j.
  logic [TIME_W-1:0] srtt_lead_i3;
  logic [45:0] factor_product;
  logic [7:0] factor_low;
  logic factor_over;

  cce_booth_multiplier #(
    .MULTIPLICAND_W(38),
    .DIGITS(5),
    .WIDTH(46)
  ) u_factor_product (
    .multiplicand(excess_product_i3),
    .digits(beta_digits_i3),
    .product(factor_product)
  );

  assign srtt_lead_i3 = {1'b1, srtt_reach_i3} & ~{srtt_reach_i3, 1'b0};

  always_comb begin
    factor_low = '0;
    for (int position = 0; position < TIME_W; position++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        factor_low[bit_index] = factor_low[bit_index] | (srtt_lead_i3[position] & factor_product[bit_index + position + 15]);
      end
    end
  end

  assign factor_over = (factor_product[45:23] & srtt_reach_i3) != '0;

  // I3: increase a * R(W) >> (p_W + 15), clamped through compares against the headroom
  logic [15:0] increment;
  logic [WIN_W-1:0] increased;
  logic unused_increase_carry;
  logic [WIN_W-1:0] increase_window;
  logic [WIN_W-1:0] full_window;

  always_comb begin
    increment = '0;
    for (int position = 0; position < WIN_W; position++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (bit_index + position < 16) begin
          increment[bit_index] = increment[bit_index] | (window_lead_i3[position] & increase_high_i3[bit_index + position]);
        end
      end
    end
  end

  // A sum at 2^21 or above is also above wmax, so its top bit is never selected
  assign {unused_increase_carry, increased} = {1'b0, window_i3} + (WIN_W + 1)'(increment);

  cce_window_clamp u_increase_clamp (
    .value(increased),
    .above(signed'((WIN_W + 2)'(increment)) > headroom_high_i3),
    .below(signed'((WIN_W + 2)'(increment)) < headroom_low_i3),
    .inverted(inverted_i3),
    .wmin(wmin_i3),
    .wmax(wmax_i3),
    .clamped(increase_window)
  );

  cce_window_clamp u_full_clamp (
    .value(full_decrease_i3),
    .above(full_decrease_i3 > wmax_i3),
    .below(full_decrease_i3 < wmin_i3),
    .inverted(inverted_i3),
    .wmin(wmin_i3),
    .wmax(wmax_i3),
    .clamped(full_window)
  );

  // I3: the case is known here, only the factor of a decrease is still open
  logic gradient_low;
  logic take_full;
  logic take_increase;
  logic take_hold;
  logic take_decrease;
  logic guard_case;
  logic [TIME_W-1:0] tdec_next_i3;

  assign gradient_low = gradient_sum < (GRAD_W + 1)'(gth_i3);

  always_comb begin
    take_full = 1'b0;
    take_increase = 1'b0;
    take_hold = 1'b0;
    take_decrease = 1'b0;
    guard_case = 1'b0;
    if (first_i3) begin
      take_hold = 1'b1;
    end else if (immediate_i3) begin
      take_full = 1'b1;
    end else if (no_excess_i3) begin
      take_increase = 1'b1;
    end else if (gradient_low) begin
      take_hold = 1'b1;
    end else if (guarded_i3) begin
      take_hold = 1'b1;
      guard_case = 1'b1;
    end else begin
      take_decrease = 1'b1;
    end
  end

  assign tdec_next_i3 = matched_i3 && (take_full || take_decrease) ? rx_i3 : tdec_i3;

  // I4 registers
  logic matched_i4;
  logic take_full_i4;
  logic take_increase_i4;
  logic take_hold_i4;
  logic take_decrease_i4;
  logic guard_case_i4;
  logic [WIN_W-1:0] window_i4;
  logic [7:0] fmax_i4;
  logic [WIN_W-1:0] wmin_i4;
  logic [WIN_W-1:0] wmax_i4;
  logic [7:0] factor_low_i4;
  logic factor_over_i4;
  logic [WIN_W+1:0] triple_window_i4;
  logic inverted_i4;
  logic [WIN_W+9:0] limit_high_i4;
  logic [WIN_W+9:0] limit_low_i4;
  logic [WIN_W-1:0] hold_window_i4;
  logic [WIN_W-1:0] increase_window_i4;
  logic [WIN_W-1:0] full_window_i4;

  always_ff @(posedge clk_i4) begin
    matched_i4 <= matched_i3;
    take_full_i4 <= take_full;
    take_increase_i4 <= take_increase;
    take_hold_i4 <= take_hold;
    take_decrease_i4 <= take_decrease;
    guard_case_i4 <= guard_case;
    tdec_next <= tdec_next_i3;
    window_i4 <= window_i3;
    fmax_i4 <= fmax_i3;
    wmin_i4 <= wmin_i3;
    wmax_i4 <= wmax_i3;
    factor_low_i4 <= factor_low;
    factor_over_i4 <= factor_over;
    triple_window_i4 <= triple_window_i3;
    inverted_i4 <= inverted_i3;
    limit_high_i4 <= limit_high_i3;
    limit_low_i4 <= limit_low_i3;
    hold_window_i4 <= hold_window_i3;
    increase_window_i4 <= increase_window;
    full_window_i4 <= full_window;
  end

  // I4: W * (256 - f) + 255 = W * ~f + W + 255, with ~f taken two bits at a time from 0, W, 2W and 3W
  localparam int PRODUCT_W = WIN_W + 10;

  logic [7:0] complement;
  logic [3:0][PRODUCT_W-1:0] digit_rows;

  assign complement = ~factor_low_i4;

  for (genvar digit = 0; digit < 4; digit++) begin : g_digit_row
    logic [WIN_W+1:0] multiple;
    always_comb begin
      case (complement[2*digit+1 -: 2])
        2'd0: multiple = '0;
        2'd1: multiple = (WIN_W + 2)'(window_i4);
        2'd2: multiple = (WIN_W + 2)'(window_i4) << 1;
        default: multiple = triple_window_i4;
      endcase
    end
    assign digit_rows[digit] = PRODUCT_W'(multiple) << (2 * digit);
  end

  // Carry-save reduction of the six rows in three levels of full adders
  logic [PRODUCT_W-1:0] level1_sum_a;
  logic [PRODUCT_W-1:0] level1_carry_a;
  logic [PRODUCT_W-1:0] level1_sum_b;
  logic [PRODUCT_W-1:0] level1_carry_b;
  logic [PRODUCT_W-1:0] level2_sum;
  logic [PRODUCT_W-1:0] level2_carry;
  logic [PRODUCT_W-1:0] partial_sum;
  logic [PRODUCT_W-1:0] partial_carry;

  assign {level1_carry_a, level1_sum_a} = compress(digit_rows[0], digit_rows[1], digit_rows[2]);
  assign {level1_carry_b, level1_sum_b} = compress(digit_rows[3], PRODUCT_W'(window_i4), PRODUCT_W'(255));
  assign {level2_carry, level2_sum} = compress(level1_sum_a, level1_carry_a, level1_sum_b);
  assign {partial_carry, partial_sum} = compress(level2_sum, level2_carry, level1_carry_b);

  // I4: the product and its two clamp compares come from the same carry-save pair in parallel.
  // The product is below 2^29 and each limit above -2^30, so the sign of each sum is exact.
  logic [PRODUCT_W-1:0] partial_product;
  logic [1:0] unused_partial_top;
  logic [WIN_W-1:0] partial_decrease;
  logic [7:0] unused_partial_fraction;
  logic [PRODUCT_W-1:0] high_sum;
  logic [PRODUCT_W-1:0] high_carry;
  logic [PRODUCT_W-1:0] low_sum;
  logic [PRODUCT_W-1:0] low_carry;
  logic partial_above;
  logic partial_below;

  assign partial_product = partial_sum + partial_carry;
  assign {unused_partial_top, partial_decrease, unused_partial_fraction} = partial_product;

  assign {high_carry, high_sum} = compress(partial_sum, partial_carry, limit_high_i4);
  assign {low_carry, low_sum} = compress(partial_sum, partial_carry, limit_low_i4);

  assign partial_above = signed'(high_sum + high_carry) >= 0;
  assign partial_below = signed'(low_sum + low_carry) < 0;

  // I4: one AND-OR level after the product, every select but the clamp's is ready at the start
  logic capped;
  logic partial_case;
  logic raise;
  logic use_full;
  logic use_wmin;
  logic use_wmax;
  logic use_product;

  assign capped = factor_over_i4 || factor_low_i4 >= fmax_i4;
  assign partial_case = take_decrease_i4 && !capped;
  assign raise = partial_above ? inverted_i4 : partial_below;
  assign use_full = take_full_i4 || (take_decrease_i4 && capped);
  assign use_wmin = partial_case && raise;
  assign use_wmax = partial_case && !raise && partial_above;
  assign use_product = partial_case && !raise && !partial_above;

  always_comb begin
    if (matched_i4) begin
      window_next = ({WIN_W{take_hold_i4}} & hold_window_i4)
          | ({WIN_W{take_increase_i4}} & increase_window_i4)
          | ({WIN_W{use_full}} & full_window_i4)
          | ({WIN_W{use_wmin}} & wmin_i4)
          | ({WIN_W{use_wmax}} & wmax_i4)
          | ({WIN_W{use_product}} & partial_decrease);
    end else begin
      window_next = window_i4;
    end
  end

  assign increase = matched_i4 && take_increase_i4;
  assign decrease = matched_i4 && (take_full_i4 || take_decrease_i4);
  assign guard_hold = matched_i4 && guard_case_i4;

endmodule
