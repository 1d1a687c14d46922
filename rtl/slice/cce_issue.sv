// Issue logic. Every cycle we check both reply queue heads against the issue rules, using the
// last five issues and an age matrix that orders every entry of queue 0 against every entry of
// queue 1. The older head that may issue goes, stream 0 on a tie, and a blocked head lets the
// other one go. A head whose flow issued exactly five cycles ago is forwarded and reads no record,
// and a head waits while the send queue holds an older send of its flow.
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
  input  logic [1:0] head_valid,
  input  logic [1:0][LOCAL_W-1:0] head_local,
  input  logic [1:0] send_waits,
  input  logic [$clog2(UPDATE_QUEUE_DEPTH+1)-1:0] update_occupancy,
  output logic issue_valid,
  output logic issue_stream,
  output logic [1:0] issue_pop,
  output logic issue_forward,
  output logic [LOCAL_W-1:0] issue_local,
  output logic previous_valid,
  output logic [LOCAL_W-2:0] previous_word
);

  localparam int DEPTH = RPL_QUEUE_DEPTH;
  localparam int SLOT_W = $clog2(RPL_QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(UPDATE_QUEUE_DEPTH + 1);
  localparam int HISTORY = 5;

  // age matrix
  // older[i][j] is 1 when entry i of queue 0 arrived before entry j of queue 1, and a pair that
  // arrives in one cycle counts stream 0 as older. A bit is only read while both entries are valid,
  // and the later of the two arrivals has written it, so the matrix needs no reset. It is a
  // packed array, so that synthesis keeps it as flops and every bit keeps its RTL name.
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [DEPTH-1:0][DEPTH-1:0] older_next;

  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_age_bit
      always_comb begin
        if (push[1] && tail_slot[1] == SLOT_W'(j)) begin
          older_next[i][j] = 1'b1;
        end else if (push[0] && tail_slot[0] == SLOT_W'(i)) begin
          older_next[i][j] = !entry_valid[1][j];
        end else begin
          older_next[i][j] = older[i][j];
        end
      end
    end

    always_ff @(posedge clk) begin
      older[i] <= older_next[i];
    end
  end

  // The row and column of the two heads are registered copies of the matrix, so that the issue
  // decision does not wait for a slot multiplexer. Both candidates of the next head are read
  // before the decision, which then only picks one.
  logic [1:0][SLOT_W-1:0] following_slot;
  logic [DEPTH-1:0] head0_row;
  logic [DEPTH-1:0] head1_column;
  logic head0_older;
  logic [1:0][DEPTH-1:0] row_candidate;
  logic [1:0][DEPTH-1:0] column_candidate;
  logic [1:0][1:0] order_candidate;
  logic [1:0] order_after_pop;

  assign following_slot[0] = head_slot[0] + SLOT_W'(1);
  assign following_slot[1] = head_slot[1] + SLOT_W'(1);

  for (genvar step = 0; step < 2; step++) begin : g_candidate
    logic [SLOT_W-1:0] slot0;
    logic [SLOT_W-1:0] slot1;

    assign slot0 = step == 0 ? head_slot[0] : following_slot[0];
    assign slot1 = step == 0 ? head_slot[1] : following_slot[1];
    assign row_candidate[step] = older_next[slot0];
    assign order_candidate[step][0] = row_candidate[step][head_slot[1]];
    assign order_candidate[step][1] = row_candidate[step][following_slot[1]];

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_column
      assign column_candidate[step][slot] = older_next[slot][slot1];
    end
  end

  assign order_after_pop = order_candidate[issue_pop[0]];

  always_ff @(posedge clk) begin
    head0_row <= row_candidate[issue_pop[0]];
    head1_column <= column_candidate[issue_pop[1]];
    head0_older <= order_after_pop[issue_pop[1]];
  end

  // older reply of the same flow in the other queue
  logic [DEPTH-1:0] blocks_head0;
  logic [DEPTH-1:0] blocks_head1;
  logic [1:0] waits_for_other;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_order
    assign blocks_head0[slot] = entry_valid[1][slot] && !head0_row[slot] && entry_local[1][slot] == head_local[0];
    assign blocks_head1[slot] = entry_valid[0][slot] && head1_column[slot] && entry_local[0][slot] == head_local[1];
  end

  assign waits_for_other[0] = |blocks_head0;
  assign waits_for_other[1] = |blocks_head1;

  // last five issues
  logic [HISTORY:1] history_valid;
  logic [HISTORY:1][LOCAL_W-1:0] history_local;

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
    assign may_issue[stream] = head_valid[stream] && !history_valid[1] && !flow_busy[stream] && !waits_for_other[stream] && !send_waits[stream] && update_room && (forward[stream] || record_port_free);
  end

  // oldest head first
  assign issue_valid = |may_issue;
  assign issue_stream = may_issue[1] && !(may_issue[0] && head0_older);
  assign issue_pop[0] = issue_valid && !issue_stream;
  assign issue_pop[1] = issue_valid && issue_stream;
  assign issue_forward = forward[issue_stream];
  assign issue_local = head_local[issue_stream];

  assign previous_valid = history_valid[1];
  assign previous_word = history_local[1][LOCAL_W-1:1];

endmodule
