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
  output logic [SLICE_RPL_W-1:0] head_data
);

  localparam int SLOT_W = $clog2(RPL_QUEUE_DEPTH);

  logic [RPL_QUEUE_DEPTH-1:0][SLICE_RPL_W-1:0] entry_data;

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
        head_slot <= head_slot + SLOT_W'(1);
        entry_valid[head_slot] <= 1'b0;
      end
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

    assign entry_data[slot] = data;
    assign entry_local[slot] = data[SLICE_RPL_W-1 -: LOCAL_W];
  end

  assign head_data = entry_data[head_slot];

endmodule
