// Window update of one reply over I1 to I4: additive increase a/W, or a decrease by the factor
// f = min(excess * beta / srtt, fmax), at most once per round trip, then the class clamp.
// R(W) and R(srtt) are formed in I1 from the record, so after the match the decrease chain holds
// excess * R(srtt) in I2, times beta with its shift in I3, and W times the factor with the clamp in I4.
// Every other candidate window is ready by I3, so I4 only selects.
module cce_window
  import cce_pkg::*;
#(
  parameter bit ECO_DECREASE = 1'b0
) (
  input  logic clk_i2,
  input  logic clk_i3,
  input  logic clk_i4,

  // I1
  input  logic matched,
  input  logic first,
  input  logic [TIME_W-1:0] delay,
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

  // I4
  input  logic signed [GRAD_W:0] gradient_sum,
  output logic [WIN_W-1:0] window_next,
  output logic [TIME_W-1:0] tdec_next,
  output logic increase,
  output logic decrease,
  output logic guard_hold
);

  function automatic logic [WIN_W-1:0] clamp(
    input logic [WIN_W:0] value,
    input logic [WIN_W-1:0] minimum,
    input logic [WIN_W-1:0] maximum
  );
    logic [WIN_W:0] limited;
    limited = value > {1'b0, maximum} ? {1'b0, maximum} : value;
    return limited < {1'b0, minimum} ? minimum : limited[WIN_W-1:0];
  endfunction

  // I1: reciprocals of the window and the smoothed delay
  logic [14:0] window_reciprocal;
  logic [4:0] window_index;
  logic [14:0] srtt_reciprocal;
  logic [4:0] srtt_index;
  logic [22:0] excess_low;

  cce_reciprocal #(
    .WIDTH(WIN_W)
  ) u_window_reciprocal (
    .value(window),
    .reciprocal(window_reciprocal),
    .index(window_index)
  );

  cce_reciprocal #(
    .WIDTH(TIME_W)
  ) u_srtt_reciprocal (
    .value(srtt),
    .reciprocal(srtt_reciprocal),
    .index(srtt_index)
  );

  // A decrease needs 0 < excess < 2^23, so the low 23 bits are the whole excess there
  assign excess_low = delay[22:0] - target[22:0];

  // I2 registers
  logic matched_i2;
  logic first_i2;
  logic [TIME_W-1:0] delay_i2;
  logic [TIME_W-1:0] rx_i2;
  logic [WIN_W-1:0] window_i2;
  logic [TIME_W-1:0] srtt_i2;
  logic [TIME_W-1:0] tdec_i2;
  logic [TIME_W-1:0] target_i2;
  logic [15:0] increase_step_i2;
  logic [7:0] beta_i2;
  logic [7:0] fmax_i2;
  logic [WIN_W-1:0] wmin_i2;
  logic [WIN_W-1:0] wmax_i2;
  logic signed [GRAD_W-1:0] gth_i2;
  logic [14:0] window_reciprocal_i2;
  logic [4:0] window_index_i2;
  logic [14:0] srtt_reciprocal_i2;
  logic [4:0] srtt_index_i2;
  logic [22:0] excess_low_i2;

  always_ff @(posedge clk_i2) begin
    matched_i2 <= matched;
    first_i2 <= first;
    delay_i2 <= delay;
    rx_i2 <= rx;
    window_i2 <= window;
    srtt_i2 <= srtt;
    tdec_i2 <= tdec;
    target_i2 <= target;
    increase_step_i2 <= increase_step;
    beta_i2 <= beta;
    fmax_i2 <= fmax;
    wmin_i2 <= wmin;
    wmax_i2 <= wmax;
    gth_i2 <= gth;
    window_reciprocal_i2 <= window_reciprocal;
    window_index_i2 <= window_index;
    srtt_reciprocal_i2 <= srtt_reciprocal;
    srtt_index_i2 <= srtt_index;
    excess_low_i2 <= excess_low;
  end

  // I2: case conditions
  logic no_excess;
  logic immediate;
  logic [TIME_W-1:0] since;
  logic guarded;

  assign no_excess = delay_i2 <= target_i2;
  assign immediate = ECO_DECREASE && {1'b0, delay_i2} > {target_i2, 1'b0};
  assign since = rx_i2 - tdec_i2;
  assign guarded = since < srtt_i2;

  // I2: products with the reciprocals
  logic [37:0] excess_product;
  logic [30:0] increase_product;
  logic [15:0] increase_high;
  logic [14:0] unused_increase_fraction;

  assign excess_product = excess_low_i2 * srtt_reciprocal_i2;
  assign increase_product = increase_step_i2 * window_reciprocal_i2;
  assign {increase_high, unused_increase_fraction} = increase_product;

  // I2: decrease at the full factor, W - floor(W * fmax / 256) = (W * (256 - fmax) + 255) >> 8
  logic [8:0] full_multiplier;
  logic [WIN_W+7:0] full_product;
  logic [WIN_W-1:0] full_decrease;
  logic [7:0] unused_full_fraction;

  assign full_multiplier = 9'd256 - {1'b0, fmax_i2};
  assign full_product = window_i2 * full_multiplier + (WIN_W + 8)'(255);
  assign {full_decrease, unused_full_fraction} = full_product;

  // I3 registers
  logic matched_i3;
  logic first_i3;
  logic [TIME_W-1:0] rx_i3;
  logic [WIN_W-1:0] window_i3;
  logic [TIME_W-1:0] tdec_i3;
  logic [7:0] beta_i3;
  logic [7:0] fmax_i3;
  logic [WIN_W-1:0] wmin_i3;
  logic [WIN_W-1:0] wmax_i3;
  logic signed [GRAD_W-1:0] gth_i3;
  logic [4:0] window_index_i3;
  logic [4:0] srtt_index_i3;
  logic [37:0] excess_product_i3;
  logic [15:0] increase_product_i3;
  logic [WIN_W-1:0] full_decrease_i3;
  logic no_excess_i3;
  logic immediate_i3;
  logic guarded_i3;

  always_ff @(posedge clk_i3) begin
    matched_i3 <= matched_i2;
    first_i3 <= first_i2;
    rx_i3 <= rx_i2;
    window_i3 <= window_i2;
    tdec_i3 <= tdec_i2;
    beta_i3 <= beta_i2;
    fmax_i3 <= fmax_i2;
    wmin_i3 <= wmin_i2;
    wmax_i3 <= wmax_i2;
    gth_i3 <= gth_i2;
    window_index_i3 <= window_index_i2;
    srtt_index_i3 <= srtt_index_i2;
    excess_product_i3 <= excess_product;
    increase_product_i3 <= increase_high;
    full_decrease_i3 <= full_decrease;
    no_excess_i3 <= no_excess;
    immediate_i3 <= immediate;
    guarded_i3 <= guarded;
  end

  // I3: decrease factor before the cap, kept as its low byte and an overflow flag
  logic [45:0] factor_product;
  logic [30:0] factor_high;
  logic [14:0] unused_factor_fraction;
  logic [30:0] factor_shifted;
  logic [7:0] factor_low;
  logic factor_over;

  assign factor_product = excess_product_i3 * beta_i3;
  assign {factor_high, unused_factor_fraction} = factor_product;
  assign factor_shifted = factor_high >> srtt_index_i3;
  assign factor_low = factor_shifted[7:0];
  assign factor_over = factor_shifted[30:8] != '0;

  // I3: increase and the windows that need no factor
  logic [15:0] increment;
  logic [WIN_W:0] increased;
  logic [WIN_W-1:0] increase_window;
  logic [WIN_W-1:0] hold_window;
  logic [WIN_W-1:0] full_window;

  assign increment = increase_product_i3 >> window_index_i3;
  assign increased = {1'b0, window_i3} + (WIN_W + 1)'(increment);
  assign increase_window = clamp(increased, wmin_i3, wmax_i3);
  assign hold_window = clamp({1'b0, window_i3}, wmin_i3, wmax_i3);
  assign full_window = clamp({1'b0, full_decrease_i3}, wmin_i3, wmax_i3);

  // I4 registers
  logic matched_i4;
  logic first_i4;
  logic [TIME_W-1:0] rx_i4;
  logic [WIN_W-1:0] window_i4;
  logic [TIME_W-1:0] tdec_i4;
  logic [7:0] fmax_i4;
  logic [WIN_W-1:0] wmin_i4;
  logic [WIN_W-1:0] wmax_i4;
  logic signed [GRAD_W-1:0] gth_i4;
  logic [7:0] factor_low_i4;
  logic factor_over_i4;
  logic [WIN_W-1:0] increase_window_i4;
  logic [WIN_W-1:0] hold_window_i4;
  logic [WIN_W-1:0] full_window_i4;
  logic no_excess_i4;
  logic immediate_i4;
  logic guarded_i4;

  always_ff @(posedge clk_i4) begin
    matched_i4 <= matched_i3;
    first_i4 <= first_i3;
    rx_i4 <= rx_i3;
    window_i4 <= window_i3;
    tdec_i4 <= tdec_i3;
    fmax_i4 <= fmax_i3;
    wmin_i4 <= wmin_i3;
    wmax_i4 <= wmax_i3;
    gth_i4 <= gth_i3;
    factor_low_i4 <= factor_low;
    factor_over_i4 <= factor_over;
    increase_window_i4 <= increase_window;
    hold_window_i4 <= hold_window;
    full_window_i4 <= full_window;
    no_excess_i4 <= no_excess_i3;
    immediate_i4 <= immediate_i3;
    guarded_i4 <= guarded_i3;
  end

  // I4: decrease by a factor below the cap, W - floor(W * f / 256) = (W * ~f + W + 255) >> 8
  logic capped;
  logic [7:0] factor_complement;
  logic [WIN_W+7:0] partial_product;
  logic [WIN_W-1:0] partial_decrease;
  logic [7:0] unused_partial_fraction;
  logic [WIN_W-1:0] partial_window;
  logic [WIN_W-1:0] decrease_window;

  assign capped = factor_over_i4 || factor_low_i4 >= fmax_i4;
  assign factor_complement = ~factor_low_i4;
  assign partial_product = window_i4 * factor_complement + (WIN_W + 8)'(window_i4) + (WIN_W + 8)'(255);
  assign {partial_decrease, unused_partial_fraction} = partial_product;
  assign partial_window = clamp({1'b0, partial_decrease}, wmin_i4, wmax_i4);
  assign decrease_window = capped ? full_window_i4 : partial_window;

  // I4: case select
  logic gradient_low;

  assign gradient_low = gradient_sum < (GRAD_W + 1)'(gth_i4);

  always_comb begin
    window_next = window_i4;
    tdec_next = tdec_i4;
    increase = 1'b0;
    decrease = 1'b0;
    guard_hold = 1'b0;
    if (matched_i4) begin
      if (first_i4) begin
        window_next = hold_window_i4;
      end else if (immediate_i4) begin
        window_next = full_window_i4;
        tdec_next = rx_i4;
        decrease = 1'b1;
      end else if (no_excess_i4) begin
        window_next = increase_window_i4;
        increase = 1'b1;
      end else if (gradient_low) begin
        window_next = hold_window_i4;
      end else if (guarded_i4) begin
        window_next = hold_window_i4;
        guard_hold = 1'b1;
      end else begin
        window_next = decrease_window;
        tdec_next = rx_i4;
        decrease = 1'b1;
      end
    end
  end

endmodule
