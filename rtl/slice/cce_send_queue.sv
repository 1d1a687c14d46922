// Send queue shared by both send streams: eight entries, two writes and one read a cycle. Each
// entry records which replies of its flow were waiting in the reply queues when it arrived. The head
// is held until all of those have issued, and a reply head waits while an entry of its flow has not
// recorded it, so sends and replies of one flow reach the rings in arrival order.
module cce_send_queue
  import cce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] push,
  input  logic [1:0][SLICE_SND_W-1:0] push_data,
  input  logic pop,
  input  logic [1:0][RPL_QUEUE_DEPTH-1:0] reply_valid,
  input  logic [1:0][RPL_QUEUE_DEPTH-1:0][LOCAL_W-1:0] reply_local,
  input  logic [1:0] reply_pop,
  input  logic [1:0][$clog2(RPL_QUEUE_DEPTH)-1:0] reply_head_slot,
  input  logic [1:0][LOCAL_W-1:0] reply_head_local,
  output logic head_valid,
  output logic head_held,
  output logic [SLICE_SND_W-1:0] head_data,
  output logic [1:0] reply_waits
);

  localparam int SLOT_W = $clog2(SND_QUEUE_DEPTH);
  localparam int REPLY_SLOT_W = $clog2(RPL_QUEUE_DEPTH);

  logic [SLOT_W-1:0] head_slot;
  logic [SLOT_W-1:0] tail_slot;
  logic [SLOT_W-1:0] second_slot;
  logic [SND_QUEUE_DEPTH-1:0] entry_valid;
  logic [SND_QUEUE_DEPTH-1:0] take_first;
  logic [SND_QUEUE_DEPTH-1:0] take_second;
  logic [SND_QUEUE_DEPTH-1:0][SLICE_SND_W-1:0] entry_data;

  // Stream 0 is older, so it takes the tail slot when both streams push.
  assign second_slot = tail_slot + SLOT_W'(push[0]);

  // pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= '0;
      tail_slot <= '0;
      entry_valid <= '0;
    end else begin
      tail_slot <= tail_slot + SLOT_W'(push[0]) + SLOT_W'(push[1]);
      if (pop) begin
        head_slot <= head_slot + SLOT_W'(1);
      end
      entry_valid <= (entry_valid | take_first | take_second) & ~(SND_QUEUE_DEPTH'(pop) << head_slot);
    end
  end

  // entries
  for (genvar slot = 0; slot < SND_QUEUE_DEPTH; slot++) begin : g_entry
    logic entry_clk;
    logic [SLICE_SND_W-1:0] data;

    assign take_first[slot] = push[0] && tail_slot == SLOT_W'(slot);
    assign take_second[slot] = push[1] && second_slot == SLOT_W'(slot);

    cce_clock_gate u_gate (
      .clk(clk),
      .enable(take_first[slot] || take_second[slot]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= take_first[slot] ? push_data[0] : push_data[1];
    end

    assign entry_data[slot] = data;
  end

  assign head_valid = entry_valid[head_slot];
  assign head_data = entry_data[head_slot];

  // replies issued this cycle
  logic [1:0][RPL_QUEUE_DEPTH-1:0] reply_issued;

  for (genvar queue = 0; queue < 2; queue++) begin : g_issued
    assign reply_issued[queue] = RPL_QUEUE_DEPTH'(reply_pop[queue]) << reply_head_slot[queue];
  end

  // replies each arriving send waits for
  // Only replies that arrived in an earlier cycle are recorded. A reply and a send of one flow that
  // arrive together are not ordered, and the reply then waits for the send.
  logic [1:0][1:0][RPL_QUEUE_DEPTH-1:0] arrival_waits;

  for (genvar stream = 0; stream < 2; stream++) begin : g_arrival
    logic [LOCAL_W-1:0] push_local;

    assign push_local = push_data[stream][SLICE_SND_W-1 -: LOCAL_W];

    for (genvar queue = 0; queue < 2; queue++) begin : g_queue
      for (genvar slot = 0; slot < RPL_QUEUE_DEPTH; slot++) begin : g_slot
        assign arrival_waits[stream][queue][slot] = reply_valid[queue][slot]
                                                  && !reply_issued[queue][slot]
                                                  && reply_local[queue][slot] == push_local;
      end
    end
  end

  // recorded replies of each entry
  // The bits are written with the entry and only read while it is valid, so they need no reset.
  logic [SND_QUEUE_DEPTH-1:0][1:0][RPL_QUEUE_DEPTH-1:0] waits;
  logic [SND_QUEUE_DEPTH-1:0] entry_held;

  for (genvar slot = 0; slot < SND_QUEUE_DEPTH; slot++) begin : g_waits
    always_ff @(posedge clk) begin
      if (take_first[slot]) begin
        waits[slot] <= arrival_waits[0];
      end else if (take_second[slot]) begin
        waits[slot] <= arrival_waits[1];
      end else begin
        waits[slot] <= waits[slot] & ~reply_issued;
      end
    end

    assign entry_held[slot] = |waits[slot];
  end

  assign head_held = entry_held[head_slot];

  // older sends of each reply head's flow
  for (genvar queue = 0; queue < 2; queue++) begin : g_reply_head
    logic [SND_QUEUE_DEPTH-1:0] older_send;

    for (genvar slot = 0; slot < SND_QUEUE_DEPTH; slot++) begin : g_slot
      assign older_send[slot] = entry_valid[slot]
                              && entry_data[slot][SLICE_SND_W-1 -: LOCAL_W] == reply_head_local[queue]
                              && !waits[slot][queue][reply_head_slot[queue]];
    end

    assign reply_waits[queue] = |older_send;
  end

endmodule
