// Send queue shared by both send streams: eight entries, two writes and one read a cycle.
module cce_send_queue
  import cce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] push,
  input  logic [1:0][SLICE_SND_W-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [SLICE_SND_W-1:0] head_data
);

  localparam int SLOT_W = $clog2(SND_QUEUE_DEPTH);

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

endmodule
