// Reply queue of one stream, eight entries in arrival order.
module cce_reply_queue
  import cce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [SLICE_RPL_W-1:0] push_data,
  input  logic pop,
  output logic [$clog2(RPL_QUEUE_DEPTH)-1:0] head_slot,
  output logic [$clog2(RPL_QUEUE_DEPTH)-1:0] tail_slot,
  output logic [RPL_QUEUE_DEPTH-1:0] entry_valid,
  output logic [RPL_QUEUE_DEPTH-1:0][LOCAL_W-1:0] entry_local,
  output logic head_valid,
  output logic [LOCAL_W-1:0] head_local,
  output logic [SLICE_RPL_W-LOCAL_W-1:0] head_body
);

  localparam int SLOT_W = $clog2(RPL_QUEUE_DEPTH);

  logic [RPL_QUEUE_DEPTH-1:0][SLICE_RPL_W-LOCAL_W-1:0] entry_body;
  logic [SLOT_W-1:0] next_slot;
  logic [LOCAL_W-1:0] push_local;
  logic push_to_next;

  assign next_slot = head_slot + SLOT_W'(1);
  assign push_local = push_data[SLICE_RPL_W-1 -: LOCAL_W];
  assign push_to_next = push && tail_slot == next_slot;

  // pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= '0;
      tail_slot <= '0;
      entry_valid <= '0;
    end else begin
      if (push) begin
        tail_slot <= tail_slot + SLOT_W'(1);
        entry_valid[tail_slot] <= 1'b1;
      end
      if (pop) begin
        head_slot <= next_slot;
        entry_valid[head_slot] <= 1'b0;
      end
    end
  end

  // The head's valid bit and local index have their own register, so the issue decision starts at
  // a flop and not behind the slot multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= entry_valid[next_slot] || push_to_next;
    end else begin
      head_valid <= head_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_local <= push_to_next ? push_local : entry_local[next_slot];
    end else if (push && !head_valid) begin
      head_local <= push_local;
    end
  end

  // entries
  for (genvar slot = 0; slot < RPL_QUEUE_DEPTH; slot++) begin : g_entry
    logic write;
    logic entry_clk;
    logic [SLICE_RPL_W-1:0] data;

    assign write = push && tail_slot == SLOT_W'(slot);

    cce_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry_local[slot] = data[SLICE_RPL_W-1 -: LOCAL_W];
    assign entry_body[slot] = data[SLICE_RPL_W-LOCAL_W-1:0];
  end

  assign head_body = entry_body[head_slot];

endmodule
