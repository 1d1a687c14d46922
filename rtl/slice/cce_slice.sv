// Flow-state slice. Replies and sends are registered on entry and queued, the issue logic picks
// at most one reply every two cycles for the recurrence datapath, and the ring writer puts sends
// into the send-time rings around the slot clears of matched replies. Window updates wait in the
// update queue until the top's merge queue has room. After reset the slice writes every record
// and ring word before it returns its first credits.
module cce_slice
  import cce_pkg::*;
#(
  parameter bit ECO_DECREASE = 1'b0
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic rpl0_valid,
  input  logic [SLICE_RPL_W-1:0] rpl0_data,
  input  logic rpl1_valid,
  input  logic [SLICE_RPL_W-1:0] rpl1_data,
  output logic [1:0] rpl_credit,
  input  logic snd0_valid,
  input  logic [SLICE_SND_W-1:0] snd0_data,
  input  logic snd1_valid,
  input  logic [SLICE_SND_W-1:0] snd1_data,
  output logic snd_credit,
  output logic upd_valid,
  output logic [SLICE_UPD_W-1:0] upd_data,
  input  logic upd_credit,
  input  logic [2:0] cnt_sel,
  output logic [31:0] cnt_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int UPDATE_QUEUE_DEPTH = 8;
  localparam int SLOT_W = $clog2(RPL_QUEUE_DEPTH);

  typedef struct packed {
    logic [TAGSEQ_W-1:0] seq;
    logic [TIME_W-1:0] rx;
    logic [DWELL_W-1:0] dwell;
    class_entry_t class_entry;
  } reply_body_t;

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // reset
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // input register
  logic [1:0] reply_port_valid;
  logic [1:0][SLICE_RPL_W-1:0] reply_port_data;
  logic [1:0] send_port_valid;
  logic [1:0][SLICE_SND_W-1:0] send_port_data;
  logic [1:0] reply_valid;
  logic [1:0][SLICE_RPL_W-1:0] reply_data;
  logic [1:0] send_valid;
  logic [1:0][SLICE_SND_W-1:0] send_data;
  logic merge_credit;
  logic [2:0] counter_select;

  assign reply_port_valid = {rpl1_valid, rpl0_valid};
  assign reply_port_data = {rpl1_data, rpl0_data};
  assign send_port_valid = {snd1_valid, snd0_valid};
  assign send_port_data = {snd1_data, snd0_data};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reply_valid <= '0;
      send_valid <= '0;
      merge_credit <= 1'b0;
    end else begin
      reply_valid <= reply_port_valid;
      send_valid <= send_port_valid;
      merge_credit <= upd_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    counter_select <= cnt_sel;
  end

  // The data registers load only with a valid beat.
  for (genvar stream = 0; stream < 2; stream++) begin : g_input
    logic reply_clk;
    logic send_clk;

    cce_clock_gate u_reply_gate (
      .clk(core_clk),
      .enable(reply_port_valid[stream]),
      .test_enable(scan_en),
      .gated_clk(reply_clk)
    );

    cce_clock_gate u_send_gate (
      .clk(core_clk),
      .enable(send_port_valid[stream]),
      .test_enable(scan_en),
      .gated_clk(send_clk)
    );

    logic [SLICE_RPL_W-1:0] reply_q;
    logic [SLICE_SND_W-1:0] send_q;

    always_ff @(posedge reply_clk) begin
      reply_q <= reply_port_data[stream];
    end

    always_ff @(posedge send_clk) begin
      send_q <= send_port_data[stream];
    end

    assign reply_data[stream] = reply_q;
    assign send_data[stream] = send_q;
  end

  // reply queues
  logic [1:0] reply_pop;
  logic [1:0][SLOT_W-1:0] head_slot;
  logic [1:0][SLOT_W-1:0] tail_slot;
  logic [1:0][RPL_QUEUE_DEPTH-1:0] entry_valid;
  logic [1:0][RPL_QUEUE_DEPTH-1:0][LOCAL_W-1:0] entry_local;
  logic [1:0] head_valid;
  logic [1:0][LOCAL_W-1:0] head_local;
  logic [1:0][SLICE_RPL_W-LOCAL_W-1:0] head_body;

  for (genvar stream = 0; stream < 2; stream++) begin : g_reply_queue
    cce_reply_queue u_queue (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(reply_valid[stream]),
      .push_data(reply_data[stream]),
      .pop(reply_pop[stream]),
      .head_slot(head_slot[stream]),
      .tail_slot(tail_slot[stream]),
      .entry_valid(entry_valid[stream]),
      .entry_local(entry_local[stream]),
      .head_valid(head_valid[stream]),
      .head_local(head_local[stream]),
      .head_body(head_body[stream])
    );
  end

  // issue
  logic [1:0] reply_waits_for_send;
  logic [$clog2(UPDATE_QUEUE_DEPTH+1)-1:0] update_occupancy;
  logic issue_valid;
  logic issue_stream;
  logic issue_forward;
  logic [LOCAL_W-1:0] issue_local;
  logic previous_valid;
  logic [LOCAL_W-2:0] previous_word;
  reply_body_t issue_reply;

  cce_issue #(
    .UPDATE_QUEUE_DEPTH(UPDATE_QUEUE_DEPTH)
  ) u_issue (
    .clk(core_clk),
    .rst_n(rst_n),
    .push(reply_valid),
    .head_slot(head_slot),
    .tail_slot(tail_slot),
    .entry_valid(entry_valid),
    .entry_local(entry_local),
    .head_valid(head_valid),
    .head_local(head_local),
    .send_waits(reply_waits_for_send),
    .update_occupancy(update_occupancy),
    .issue_valid(issue_valid),
    .issue_stream(issue_stream),
    .issue_pop(reply_pop),
    .issue_forward(issue_forward),
    .issue_local(issue_local),
    .previous_valid(previous_valid),
    .previous_word(previous_word)
  );

  assign issue_reply = head_body[issue_stream];

  // initialization
  logic init_record_valid;
  logic [LOCAL_W-1:0] init_record_addr;
  logic init_ring_valid;
  logic [6:0] init_ring_word;
  logic credit_release;

  cce_slice_init u_init (
    .clk(core_clk),
    .rst_n(rst_n),
    .record_valid(init_record_valid),
    .record_addr(init_record_addr),
    .ring_valid(init_ring_valid),
    .ring_word(init_ring_word),
    .credit_release(credit_release)
  );

  // recurrence datapath
  logic [RECORD_W-1:0] record_read_data;
  logic [3:0][63:0] ring_read_data;
  logic clear_valid;
  logic [1:0] clear_ring;
  logic [6:0] clear_word;
  logic clear_high_half;
  logic writeback_valid;
  logic [LOCAL_W-1:0] writeback_local;
  logic [RECORD_W-1:0] writeback_record;
  logic update_valid;
  logic [LOCAL_W-1:0] update_local;
  logic [WIN_W-1:0] update_window;
  logic event_match;
  logic event_miss;
  logic event_increase;
  logic event_decrease;
  logic event_guard_hold;

  cce_recurrence #(
    .ECO_DECREASE(ECO_DECREASE)
  ) u_recurrence (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_forward(issue_forward),
    .issue_local(issue_local),
    .issue_seq(issue_reply.seq),
    .issue_rx(issue_reply.rx),
    .issue_dwell(issue_reply.dwell),
    .issue_class(issue_reply.class_entry),
    .record_read_data(record_read_data),
    .ring_read_data(ring_read_data),
    .clear_valid(clear_valid),
    .clear_ring(clear_ring),
    .clear_word(clear_word),
    .clear_high_half(clear_high_half),
    .writeback_valid(writeback_valid),
    .writeback_local(writeback_local),
    .writeback_record(writeback_record),
    .update_valid(update_valid),
    .update_local(update_local),
    .update_window(update_window),
    .event_match(event_match),
    .event_miss(event_miss),
    .event_increase(event_increase),
    .event_decrease(event_decrease),
    .event_guard_hold(event_guard_hold)
  );

  // Record port: read in I0, write-back in I5, reset values during initialization. The issue rules
  // keep a read and a write-back out of the same cycle.
  logic record_read;
  logic record_write;
  logic [LOCAL_W-1:0] record_addr;
  logic [RECORD_W-1:0] record_write_data;

  assign record_read = issue_valid && !issue_forward;
  assign record_write = init_record_valid || writeback_valid;

  always_comb begin
    if (init_record_valid) begin
      record_addr = init_record_addr;
      record_write_data = RECORD_RESET;
    end else if (writeback_valid) begin
      record_addr = writeback_local;
      record_write_data = writeback_record;
    end else begin
      record_addr = issue_local;
      record_write_data = writeback_record;
    end
  end

  cce_record_ram u_record_ram (
    .clk(core_clk),
    .read(record_read),
    .write(record_write),
    .addr(record_addr),
    .write_data(record_write_data),
    .read_data(record_read_data)
  );

  // send queue
  logic send_head_valid;
  logic send_head_held;
  logic send_head_free;
  logic [SLICE_SND_W-1:0] send_head_data;
  logic send_written;

  cce_send_queue u_send_queue (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(send_valid),
    .push_data(send_data),
    .pop(send_written),
    .reply_valid(entry_valid),
    .reply_local(entry_local),
    .reply_pop(reply_pop),
    .reply_head_slot(head_slot),
    .reply_head_local(head_local),
    .head_valid(send_head_valid),
    .head_held(send_head_held),
    .head_data(send_head_data),
    .reply_waits(reply_waits_for_send)
  );

  assign send_head_free = send_head_valid && !send_head_held;

  // ring writer and rings
  logic [3:0] ring_write;
  logic [3:0][6:0] ring_write_word;
  logic [3:0][63:0] ring_write_data;
  logic [3:0][63:0] ring_write_mask;

  cce_ring_writer u_ring_writer (
    .init_valid(init_ring_valid),
    .init_word(init_ring_word),
    .clear_valid(clear_valid),
    .clear_ring(clear_ring),
    .clear_word(clear_word),
    .clear_high_half(clear_high_half),
    .send_valid(send_head_free),
    .send_data(send_head_data),
    .head_read(reply_pop),
    .head_word({head_local[1][LOCAL_W-1:1], head_local[0][LOCAL_W-1:1]}),
    .previous_read_valid(previous_valid),
    .previous_read_word(previous_word),
    .send_written(send_written),
    .write(ring_write),
    .write_word(ring_write_word),
    .write_data(ring_write_data),
    .write_mask(ring_write_mask)
  );

  for (genvar ring = 0; ring < 4; ring++) begin : g_ring
    cce_ring_ram u_ring_ram (
      .clk(core_clk),
      .read(issue_valid),
      .read_addr(issue_local[LOCAL_W-1:1]),
      .read_data(ring_read_data[ring]),
      .write(ring_write[ring]),
      .write_addr(ring_write_word[ring]),
      .write_data(ring_write_data[ring]),
      .write_mask(ring_write_mask[ring])
    );
  end

  // update queue and output register
  cce_update_output #(
    .UPDATE_QUEUE_DEPTH(UPDATE_QUEUE_DEPTH)
  ) u_update_output (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update_local(update_local),
    .update_window(update_window),
    .credit_return(merge_credit),
    .occupancy(update_occupancy),
    .upd_valid(upd_valid),
    .upd_data(upd_data)
  );

  // Credit register. The released credits end long before a freed entry can exist, since the
  // first reply needs one of them and takes at least nine cycles to reach the queue and issue.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rpl_credit <= '0;
      snd_credit <= 1'b0;
    end else begin
      rpl_credit <= reply_pop | {2{credit_release}};
      snd_credit <= send_written || credit_release;
    end
  end

  // counters
  cce_slice_counters u_counters (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .count_event({send_written, event_guard_hold, event_decrease, event_increase, event_miss, event_match, issue_valid}),
    .select(counter_select),
    .cnt_data(cnt_data)
  );

endmodule
