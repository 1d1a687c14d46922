// Window recurrence of a slice: match, filter and window of one reply from issue (I0) to the
// forwarding register (I5). The record comes from the record SRAM or, for a reply that follows its
// own flow's reply by five cycles, from the forwarding register, which holds its value until the
// next reply reaches I5. Every stage register is clock-gated by the valid bit of the stage it loads from.
module cce_recurrence
  import cce_pkg::*;
#(
  parameter bit ECO_DECREASE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // I0
  input  logic issue_valid,
  input  logic issue_forward,
  input  logic [LOCAL_W-1:0] issue_local,
  input  logic [TAGSEQ_W-1:0] issue_seq,
  input  logic [TIME_W-1:0] issue_rx,
  input  logic [DWELL_W-1:0] issue_dwell,
  input  class_entry_t issue_class,

  // I1
  input  logic [RECORD_W-1:0] record_read_data,
  input  logic [3:0][63:0] ring_read_data,
  output logic clear_valid,
  output logic [1:0] clear_ring,
  output logic [6:0] clear_word,
  output logic clear_high_half,

  // I5
  output logic writeback_valid,
  output logic [LOCAL_W-1:0] writeback_local,
  output logic [RECORD_W-1:0] writeback_record,
  output logic update_valid,
  output logic [LOCAL_W-1:0] update_local,
  output logic [WIN_W-1:0] update_window,
  output logic event_match,
  output logic event_miss,
  output logic event_increase,
  output logic event_decrease,
  output logic event_guard_hold
);

  // Valid bits
  logic valid_i1;
  logic valid_i2;
  logic valid_i3;
  logic valid_i4;
  logic valid_i5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_i1 <= 1'b0;
      valid_i2 <= 1'b0;
      valid_i3 <= 1'b0;
      valid_i4 <= 1'b0;
      valid_i5 <= 1'b0;
    end else begin
      valid_i1 <= issue_valid;
      valid_i2 <= valid_i1;
      valid_i3 <= valid_i2;
      valid_i4 <= valid_i3;
      valid_i5 <= valid_i4;
    end
  end

  // Stage clocks
  logic clk_i1;
  logic clk_i2;
  logic clk_i3;
  logic clk_i4;
  logic clk_i5;

  cce_clock_gate u_gate_i1 (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(scan_en),
    .gated_clk(clk_i1)
  );

  cce_clock_gate u_gate_i2 (
    .clk(clk),
    .enable(valid_i1),
    .test_enable(scan_en),
    .gated_clk(clk_i2)
  );

  cce_clock_gate u_gate_i3 (
    .clk(clk),
    .enable(valid_i2),
    .test_enable(scan_en),
    .gated_clk(clk_i3)
  );

  cce_clock_gate u_gate_i4 (
    .clk(clk),
    .enable(valid_i3),
    .test_enable(scan_en),
    .gated_clk(clk_i4)
  );

  cce_clock_gate u_gate_i5 (
    .clk(clk),
    .enable(valid_i4),
    .test_enable(scan_en),
    .gated_clk(clk_i5)
  );

  // I1 reply registers
  logic forward_i1;
  logic [LOCAL_W-1:0] local_i1;
  logic [TAGSEQ_W-1:0] seq_i1;
  logic [TIME_W-1:0] rx_i1;
  logic [DWELL_W-1:0] dwell_i1;
  class_entry_t class_i1;

  always_ff @(posedge clk_i1) begin
    forward_i1 <= issue_forward;
    local_i1 <= issue_local;
    seq_i1 <= issue_seq;
    rx_i1 <= issue_rx;
    dwell_i1 <= issue_dwell;
    class_i1 <= issue_class;
  end

  // Record multiplexer
  record_t forward_record;
  record_t record_i1;

  assign record_i1 = forward_i1 ? forward_record : record_t'(record_read_data);

  // Match
  logic hit_i1;
  logic [TIME_W-1:0] delay_i1;
  logic [22:0] excess_low_i1;
  logic signed [TIME_W:0] change_i1;
  logic first_i1;

  cce_match u_match (
    .ring_read_data(ring_read_data),
    .seq(seq_i1),
    .high_half(local_i1[0]),
    .rx(rx_i1),
    .dwell(dwell_i1),
    .target_low(class_i1.target[22:0]),
    .prev(record_i1.prev),
    .hit(hit_i1),
    .delay(delay_i1),
    .excess_low(excess_low_i1),
    .change(change_i1)
  );

  assign first_i1 = record_i1.base == '1;

  // Slot clear of a hit, even one with a delay of zero or less
  assign clear_valid = valid_i1 && hit_i1;
  assign clear_ring = seq_i1[1:0];
  assign clear_word = local_i1[LOCAL_W-1:1];
  assign clear_high_half = local_i1[0];

  // I2 registers shared by the filter and the window
  logic [LOCAL_W-1:0] local_i2;
  logic hit_i2;
  logic first_i2;
  logic [TIME_W-1:0] delay_i2;
  logic matched_i2;

  always_ff @(posedge clk_i2) begin
    local_i2 <= local_i1;
    hit_i2 <= hit_i1;
    first_i2 <= first_i1;
    delay_i2 <= delay_i1;
  end

  // A hit counts only with 0 < delay < 2^23
  assign matched_i2 = hit_i2 && delay_i2 != '0 && !delay_i2[TIME_W-1];

  // Filter
  logic [TIME_W-1:0] srtt_next;
  logic [TIME_W-1:0] base_next;
  logic [TIME_W-1:0] prev_next;
  logic signed [GRAD_W-1:0] grad_next;
  logic signed [GRAD_W:0] gradient_sum;

  cce_filter u_filter (
    .clk_i2(clk_i2),
    .clk_i3(clk_i3),
    .clk_i4(clk_i4),
    .change(change_i1),
    .gain(class_i1.g),
    .srtt(record_i1.srtt),
    .base(record_i1.base),
    .prev(record_i1.prev),
    .grad(record_i1.grad),
    .matched(matched_i2),
    .first(first_i2),
    .delay(delay_i2),
    .srtt_next(srtt_next),
    .base_next(base_next),
    .prev_next(prev_next),
    .grad_next(grad_next),
    .gradient_sum(gradient_sum)
  );

  // Window
  logic [WIN_W-1:0] window_next;
  logic [TIME_W-1:0] tdec_next;
  logic increase_i4;
  logic decrease_i4;
  logic guard_hold_i4;

  cce_window #(
    .ECO_DECREASE(ECO_DECREASE)
  ) u_window (
    .clk_i2(clk_i2),
    .clk_i3(clk_i3),
    .clk_i4(clk_i4),
    .excess_low(excess_low_i1),
    .rx(rx_i1),
    .window(record_i1.win),
    .srtt(record_i1.srtt),
    .tdec(record_i1.tdec),
    .target(class_i1.target),
    .increase_step(class_i1.a),
    .beta(class_i1.beta),
    .fmax(class_i1.fmax),
    .wmin(class_i1.wmin),
    .wmax(class_i1.wmax),
    .gth(class_i1.gth),
    .matched(matched_i2),
    .first(first_i2),
    .delay(delay_i2),
    .gradient_sum(gradient_sum),
    .window_next(window_next),
    .tdec_next(tdec_next),
    .increase(increase_i4),
    .decrease(decrease_i4),
    .guard_hold(guard_hold_i4)
  );

  // Local index and outcome through I3 and I4
  logic [LOCAL_W-1:0] local_i3;
  logic [LOCAL_W-1:0] local_i4;
  logic matched_i3;
  logic matched_i4;

  always_ff @(posedge clk_i3) begin
    local_i3 <= local_i2;
    matched_i3 <= matched_i2;
  end

  always_ff @(posedge clk_i4) begin
    local_i4 <= local_i3;
    matched_i4 <= matched_i3;
  end

  // Forwarding register
  logic [LOCAL_W-1:0] local_i5;
  logic matched_i5;
  logic increase_i5;
  logic decrease_i5;
  logic guard_hold_i5;

  always_ff @(posedge clk_i5) begin
    forward_record.grad <= grad_next;
    forward_record.win <= window_next;
    forward_record.srtt <= srtt_next;
    forward_record.base <= base_next;
    forward_record.prev <= prev_next;
    forward_record.tdec <= tdec_next;
    local_i5 <= local_i4;
    matched_i5 <= matched_i4;
    increase_i5 <= increase_i4;
    decrease_i5 <= decrease_i4;
    guard_hold_i5 <= guard_hold_i4;
  end

  // I5 outputs
  assign writeback_valid = valid_i5;
  assign writeback_local = local_i5;
  assign writeback_record = forward_record;
  assign update_valid = valid_i5 && matched_i5;
  assign update_local = local_i5;
  assign update_window = forward_record.win;
  assign event_match = valid_i5 && matched_i5;
  assign event_miss = valid_i5 && !matched_i5;
  assign event_increase = valid_i5 && increase_i5;
  assign event_decrease = valid_i5 && decrease_i5;
  assign event_guard_hold = valid_i5 && guard_hold_i5;

endmodule
