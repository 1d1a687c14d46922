// Update queue and slice output register. An update from the recurrence goes straight to the
// output register when the queue is empty and a merge credit is left, and waits in the queue
// otherwise. Every update sent takes one credit, and every credit pulse from the top returns one.
module cce_update_output
  import cce_pkg::*;
#(
  parameter int UPDATE_QUEUE_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic update_valid,
  input  logic [LOCAL_W-1:0] update_local,
  input  logic [WIN_W-1:0] update_window,
  input  logic credit_return,
  output logic [$clog2(UPDATE_QUEUE_DEPTH+1)-1:0] occupancy,
  output logic upd_valid,
  output logic [SLICE_UPD_W-1:0] upd_data
);

  localparam int SLOT_W = $clog2(UPDATE_QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(UPDATE_QUEUE_DEPTH + 1);
  localparam int CREDIT_W = $clog2(MERGE_QUEUE_DEPTH + 1);

  logic [SLOT_W-1:0] head_slot;
  logic [SLOT_W-1:0] tail_slot;
  logic [UPDATE_QUEUE_DEPTH-1:0][SLICE_UPD_W-1:0] entry_data;
  logic [CREDIT_W-1:0] credit;
  logic queued;
  logic send;
  logic push;
  logic pop;

  // queue or pass
  assign queued = occupancy != '0;
  assign send = credit != '0 && (queued || update_valid);
  assign pop = send && queued;
  assign push = update_valid && !(send && !queued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= '0;
      tail_slot <= '0;
      occupancy <= '0;
      credit <= CREDIT_W'(MERGE_QUEUE_DEPTH);
    end else begin
      if (push) begin
        tail_slot <= tail_slot + SLOT_W'(1);
      end
      if (pop) begin
        head_slot <= head_slot + SLOT_W'(1);
      end
      occupancy <= occupancy + COUNT_W'(push) - COUNT_W'(pop);
      credit <= credit + CREDIT_W'(credit_return) - CREDIT_W'(send);
    end
  end

  // entries
  for (genvar slot = 0; slot < UPDATE_QUEUE_DEPTH; slot++) begin : g_entry
    logic write;
    logic entry_clk;
    logic [SLICE_UPD_W-1:0] data;

    assign write = push && tail_slot == SLOT_W'(slot);

    cce_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {update_local, update_window};
    end

    assign entry_data[slot] = data;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      upd_data <= queued ? entry_data[head_slot] : {update_local, update_window};
    end
  end

endmodule
