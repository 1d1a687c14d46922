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

  // The reply's own fields are early and the ring data late, so each difference is a carry-save
  // sum in which the send time joins last. Subtracting k values adds their complements plus k.
  logic [TIME_W:0] rx_wide;
  logic [TIME_W:0] dwell_complement;
  logic [TIME_W:0] send_complement;
  logic [TIME_W:0] prev_complement;
  logic [TIME_W:0] delay_sum;
  logic [TIME_W:0] delay_carry;
  logic [TIME_W:0] delay_wide;

  assign rx_wide = {1'b0, rx};
  assign dwell_complement = ~(TIME_W + 1)'(dwell);
  assign send_complement = ~{1'b0, send_time};
  assign prev_complement = ~{1'b0, prev};

  cce_carry_save #(
    .ROWS(4),
    .WIDTH(TIME_W + 1)
  ) u_delay_rows (
    .rows({send_complement, (TIME_W + 1)'(2), dwell_complement, rx_wide}),
    .sum(delay_sum),
    .carry(delay_carry)
  );

  assign delay_wide = delay_sum + delay_carry;
  assign delay = delay_wide[TIME_W-1:0];

  // Low bits of delay - target; a decrease has 0 < excess < 2^23, so these are all of it there
  logic [22:0] excess_sum;
  logic [22:0] excess_carry;

  cce_carry_save #(
    .ROWS(5),
    .WIDTH(23)
  ) u_excess_rows (
    .rows({~send_time[22:0], ~target_low, 23'd3, ~23'(dwell), rx[22:0]}),
    .sum(excess_sum),
    .carry(excess_carry)
  );

  assign excess_low = excess_sum + excess_carry;

  // delay - prev, where delay wraps at 2^24: bit 24 of the plain difference is flipped by the wrap
  logic [TIME_W:0] change_sum;
  logic [TIME_W:0] change_carry;
  logic [TIME_W:0] change_plain;

  cce_carry_save #(
    .ROWS(5),
    .WIDTH(TIME_W + 1)
  ) u_change_rows (
    .rows({send_complement, prev_complement, (TIME_W + 1)'(3), dwell_complement, rx_wide}),
    .sum(change_sum),
    .carry(change_carry)
  );

  assign change_plain = change_sum + change_carry;
  assign change = signed'({change_plain[TIME_W] ^ delay_wide[TIME_W], change_plain[TIME_W-1:0]});

endmodule
