// Issue logic. Every cycle we check both reply queue heads against the issue rules, using the
// last five issues and an age matrix that orders every entry of queue 0 against every entry of
// queue 1. The older head that may issue goes, stream 0 on a tie, and a blocked head lets the
// other one go. A head whose flow issued exactly five cycles ago is forwarded and reads no record.
module cce_issue
  import cce_pkg::*;
#(
  parameter int UPDATE_QUEUE_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] push,
  input  logic [1:0][$clog2(RPL_QUEUE_DEPTH)-1:0] head_slot,
  input  logic [1:0][$clog2(RPL_QUEUE_DEPTH)-1:0] tail_slot,
  input  logic [1:0][RPL_QUEUE_DEPTH-1:0] entry_valid,
  input  logic [1:0][RPL_QUEUE_DEPTH-1:0][LOCAL_W-1:0] entry_local,
  input  logic [$clog2(UPDATE_QUEUE_DEPTH+1)-1:0] update_occupancy,
  output logic issue_valid,
  output logic issue_stream,
  output logic issue_forward,
  output logic previous_valid,
  output logic [LOCAL_W-2:0] previous_word
);

  localparam int DEPTH = RPL_QUEUE_DEPTH;
  localparam int SLOT_W = $clog2(RPL_QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(UPDATE_QUEUE_DEPTH + 1);
  localparam int HISTORY = 5;

  // queue heads
  logic [1:0] head_valid;
  logic [1:0][LOCAL_W-1:0] head_local;

  for (genvar stream = 0; stream < 2; stream++) begin : g_head
    assign head_valid[stream] = entry_valid[stream][head_slot[stream]];
    assign head_local[stream] = entry_local[stream][head_slot[stream]];
  end

  // age matrix
  // older[i][j] is 1 when entry i of queue 0 arrived before entry j of queue 1, and a pair that
  // arrives in one cycle counts stream 0 as older. A bit is only read while both entries are valid,
  // and the later of the two arrivals has written it, so the matrix needs no reset.
  logic [DEPTH-1:0] older [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_age_bit
      always_ff @(posedge clk) begin
        if (push[1] && tail_slot[1] == SLOT_W'(j)) begin
          older[i][j] <= 1'b1;
        end else if (push[0] && tail_slot[0] == SLOT_W'(i)) begin
          older[i][j] <= !entry_valid[1][j];
        end
      end
    end
  end

  // older reply of the same flow in the other queue
  logic [DEPTH-1:0] head0_row;
  logic [DEPTH-1:0] head1_column;
  logic [DEPTH-1:0] blocks_head0;
  logic [DEPTH-1:0] blocks_head1;
  logic [1:0] waits_for_other;

  assign head0_row = older[head_slot[0]];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_order
    assign head1_column[slot] = older[slot][head_slot[1]];
    assign blocks_head0[slot] = entry_valid[1][slot] && !head0_row[slot] && entry_local[1][slot] == head_local[0];
    assign blocks_head1[slot] = entry_valid[0][slot] && head1_column[slot] && entry_local[0][slot] == head_local[1];
  end

  assign waits_for_other[0] = |blocks_head0;
  assign waits_for_other[1] = |blocks_head1;

  // last five issues
  logic [HISTORY:1] history_valid;
  logic [HISTORY:1][LOCAL_W-1:0] history_local;
  logic [LOCAL_W-1:0] issue_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    history_local <= {history_local[HISTORY-1:1], issue_local};
  end

  // room for every update in flight
  logic [COUNT_W-1:0] reserved;
  logic update_room;

  always_comb begin
    reserved = update_occupancy;
    for (int age = 1; age <= HISTORY; age++) begin
      reserved = reserved + COUNT_W'(history_valid[age]);
    end
  end

  assign update_room = reserved < COUNT_W'(UPDATE_QUEUE_DEPTH);

  // A reply that reads the record needs the record port free of a write-back, and it never issues
  // three cycles after the previous issue, which would push every later candidate onto a write-back.
  logic record_port_free;

  assign record_port_free = !history_valid[5] && !history_valid[3];

  // rules for each head
  logic [1:0] flow_busy;
  logic [1:0] forward;
  logic [1:0] may_issue;

  for (genvar stream = 0; stream < 2; stream++) begin : g_rules
    logic [4:1] recent;

    for (genvar age = 1; age <= 4; age++) begin : g_recent
      assign recent[age] = history_valid[age] && history_local[age] == head_local[stream];
    end

    assign flow_busy[stream] = |recent;
    assign forward[stream] = history_valid[5] && history_local[5] == head_local[stream];
    assign may_issue[stream] = head_valid[stream] && !history_valid[1] && !flow_busy[stream] && !waits_for_other[stream] && update_room && (forward[stream] || record_port_free);
  end

  // oldest head first
  assign issue_valid = |may_issue;
  assign issue_stream = may_issue[1] && !(may_issue[0] && head0_row[head_slot[1]]);
  assign issue_forward = forward[issue_stream];
  assign issue_local = head_local[issue_stream];

  assign previous_valid = history_valid[1];
  assign previous_word = history_local[1][LOCAL_W-1:1];

endmodule
