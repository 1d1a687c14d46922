// Ring entry of a reply, tag compare, and the delay with its differences to the previous delay and the target
module cce_match
  import cce_pkg::*;
(
  input  logic [3:0][63:0] ring_read_data,
  input  logic [TAGSEQ_W-1:0] seq,
  input  logic high_half,
  input  logic [TIME_W-1:0] rx,
  input  logic [DWELL_W-1:0] dwell,
  input  logic [22:0] target_low,
  input  logic [TIME_W-1:0] prev,
  output logic hit,
  output logic [TIME_W-1:0] delay,
  output logic [22:0] excess_low,
  output logic signed [TIME_W:0] change
);

  logic [63:0] word;
  logic [31:0] entry;
  logic [TIME_W-1:0] send_time;

  // Entry of ring (seq mod 4)
  assign word = ring_read_data[seq[1:0]];
  assign entry = high_half ? word[63:32] : word[31:0];
  assign send_time = entry[23:0];

  assign hit = entry[31] && entry[30:24] == seq[8:2];

  // One level of full adders, modulo 2^25
  function automatic logic [1:0][TIME_W:0] compress(
    input logic [TIME_W:0] row_a,
    input logic [TIME_W:0] row_b,
    input logic [TIME_W:0] row_c
  );
    logic [TIME_W:0] majority;
    majority = (row_a & row_b) | (row_a & row_c) | (row_b & row_c);
    return {majority << 1, row_a ^ row_b ^ row_c};
  endfunction

  // The reply's own fields are early and the ring data late, so each difference is a carry-save
  // sum in which the send time joins last. Subtracting k values adds their complements plus k,
  // and the k comes in as bit 0 of the carry rows and the carry into the final adder.
  logic [TIME_W:0] rx_wide;
  logic [TIME_W:0] dwell_complement;
  logic [TIME_W:0] send_complement;
  logic [TIME_W:0] prev_complement;
  logic [TIME_W:0] target_complement;

  assign rx_wide = {1'b0, rx};
  assign dwell_complement = ~(TIME_W + 1)'(dwell);
  assign send_complement = ~{1'b0, send_time};
  assign prev_complement = ~{1'b0, prev};
  assign target_complement = ~(TIME_W + 1)'(target_low);

  // delay = rx - dwell - send time, 25 bits so that its wrap is kept
  logic [TIME_W:0] delay_sum;
  logic [TIME_W:0] delay_carry;
  logic [TIME_W:0] delay_wide;

  assign {delay_carry, delay_sum} = compress(rx_wide, dwell_complement, send_complement);
  assign delay_wide = delay_sum + (delay_carry | (TIME_W + 1)'(1)) + 1'b1;
  assign delay = delay_wide[TIME_W-1:0];

  // Low bits of delay - target; a decrease has 0 < excess < 2^23, so these are all of it there
  logic [TIME_W:0] excess_early_sum;
  logic [TIME_W:0] excess_early_carry;
  logic [TIME_W:0] excess_sum;
  logic [TIME_W:0] excess_carry;
  logic [TIME_W:0] excess_wide;
  logic [1:0] unused_excess_top;

  assign {excess_early_carry, excess_early_sum} = compress(rx_wide, dwell_complement, target_complement);
  assign {excess_carry, excess_sum} = compress(excess_early_sum, excess_early_carry | (TIME_W + 1)'(1), send_complement);
  assign excess_wide = excess_sum + (excess_carry | (TIME_W + 1)'(1)) + 1'b1;
  assign {unused_excess_top, excess_low} = excess_wide;

  // delay - prev, where delay wraps at 2^24: bit 24 of the plain difference is flipped by the wrap
  logic [TIME_W:0] change_early_sum;
  logic [TIME_W:0] change_early_carry;
  logic [TIME_W:0] change_sum;
  logic [TIME_W:0] change_carry;
  logic [TIME_W:0] change_plain;

  assign {change_early_carry, change_early_sum} = compress(rx_wide, dwell_complement, prev_complement);
  assign {change_carry, change_sum} = compress(change_early_sum, change_early_carry | (TIME_W + 1)'(1), send_complement);
  assign change_plain = change_sum + (change_carry | (TIME_W + 1)'(1)) + 1'b1;
  assign change = signed'({change_plain[TIME_W] ^ delay_wide[TIME_W], change_plain[TIME_W-1:0]});

endmodule
