// Window-update merge. Each slice's updates climb the spine through a row register and a mid-height
// register into that slice's merge queue in the north band. Every cycle up to two queue heads, taken
// round robin over all slices, move into whichever of the two output registers are free, wup0 first.
// A slice whose update still waits in an output register is skipped, so one flow's updates leave in
// order, and every popped entry sends a credit back down to its slice.
module cce_merge
  import cce_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_open_next,
  input  logic init_done,

  input  logic [NUM_SLICES-1:0] slice_upd_valid,
  input  logic [NUM_SLICES-1:0][SLICE_UPD_W-1:0] slice_upd_data,
  output logic [NUM_SLICES-1:0] slice_upd_credit,

  output logic wup0_valid,
  input  logic wup0_ready,
  output logic [WUP_W-1:0] wup0_data,
  output logic wup1_valid,
  input  logic wup1_ready,
  output logic [WUP_W-1:0] wup1_data,

  output logic [1:0] transfer
);

  // update spine
  logic [NUM_SLICES-1:0] row_valid_q;
  logic [NUM_SLICES-1:0] mid_valid_q;
  logic [NUM_SLICES-1:0][SLICE_UPD_W-1:0] row_data_q;
  logic [NUM_SLICES-1:0][SLICE_UPD_W-1:0] mid_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= '0;
      mid_valid_q <= '0;
    end else begin
      row_valid_q <= slice_upd_valid;
      mid_valid_q <= row_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    row_data_q <= slice_upd_data;
    mid_data_q <= row_data_q;
  end

  // merge queues, holding the full flow number
  logic [NUM_SLICES-1:0] not_empty;
  logic [NUM_SLICES-1:0] served;
  logic [NUM_SLICES-1:0][WUP_W-1:0] head;

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_queue
    logic [FLOW_W-1:0] flow;

    assign flow = FLOW_W'(mid_data_q[slice][SLICE_UPD_W-1 -: LOCAL_W]) * FLOW_W'(NUM_SLICES) + FLOW_W'(slice);

    cce_merge_queue #(
      .DEPTH(MERGE_QUEUE_DEPTH),
      .WIDTH(WUP_W)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(mid_valid_q[slice]),
      .push_data({flow, mid_data_q[slice][WIN_W-1:0]}),
      .pop(served[slice]),
      .not_empty(not_empty[slice]),
      .head_data(head[slice])
    );
  end

  // round robin
  // The eligible slices are laid out in service order, those at or after the pointer in the low
  // half and the rest in the high half, and the two lowest set bits of that order are served. We
  // avoid carry chains here because this logic sits between the queue state and the ready mux.
  // The pointer is kept as a mask of the slices at or after it, and an empty mask means slice 0.
  localparam int ORDER_W = 2 * NUM_SLICES;

  function automatic logic [ORDER_W-1:0] below_any(input logic [ORDER_W-1:0] vector);
    logic [ORDER_W-1:0] result;
    for (int index = 0; index < ORDER_W; index++) begin
      result[index] = |(vector & ((ORDER_W'(1) << index) - ORDER_W'(1)));
    end
    return result;
  endfunction

  function automatic logic [NUM_SLICES-1:0] above(input logic [NUM_SLICES-1:0] slice);
    logic [NUM_SLICES-1:0] result;
    for (int index = 0; index < NUM_SLICES; index++) begin
      result[index] = |(slice & ((NUM_SLICES'(1) << index) - NUM_SLICES'(1)));
    end
    return result;
  endfunction

  function automatic logic [NUM_SLICES-1:0] fold(input logic [ORDER_W-1:0] vector);
    return vector[NUM_SLICES-1:0] | vector[ORDER_W-1:NUM_SLICES];
  endfunction

  typedef struct packed {
    logic [1:0] load;
    logic [1:0][NUM_SLICES-1:0] select;
    logic [NUM_SLICES-1:0] served;
    logic [NUM_SLICES-1:0] pointer;
  } choice_t;

  logic [1:0] out_valid_q;
  logic [1:0][NUM_SLICES-1:0] owner_q;
  logic [1:0][WUP_W-1:0] out_data_q;
  logic [NUM_SLICES-1:0] pointer_q;

  // We work out the choice for all four combinations of the two readies and pick one with the
  // readies at the end, because the ready inputs arrive late in the cycle.
  choice_t [3:0] choice;

  for (genvar combination = 0; combination < 4; combination++) begin : g_choice
    logic [1:0] taken;
    logic [1:0] free;
    logic [NUM_SLICES-1:0] waiting;
    logic [NUM_SLICES-1:0] eligible;
    logic [NUM_SLICES-1:0] first;
    logic [NUM_SLICES-1:0] second;
    logic [NUM_SLICES-1:0] last;

    logic [ORDER_W-1:0] order;
    logic [ORDER_W-1:0] before_one;
    logic [ORDER_W-1:0] pair;
    logic [ORDER_W-1:0] before_two;
    logic [1:0] load;
    logic [1:0][NUM_SLICES-1:0] select;
    logic [NUM_SLICES-1:0] served_here;
    logic [NUM_SLICES-1:0] pointer_next;

    assign taken = out_valid_q & 2'(combination);
    assign free = ~out_valid_q | taken;
    assign waiting = (taken[0] ? '0 : owner_q[0]) | (taken[1] ? '0 : owner_q[1]);
    assign eligible = not_empty & ~waiting;

    assign order = {eligible & ~pointer_q, eligible & pointer_q};
    assign before_one = below_any(order);
    assign pair = order & before_one;
    assign before_two = below_any(pair);
    assign first = fold(order & ~before_one);
    assign second = fold(pair & ~before_two);

    assign load[0] = free[0] && eligible != '0;
    assign load[1] = free[1] && (free[0] ? pair != '0 : eligible != '0);
    assign select[0] = first;
    assign select[1] = free[0] ? second : first;
    assign served_here = (load[0] ? select[0] : '0) | (load[1] ? select[1] : '0);

    // next pointer: the slices above the last one served
    assign last = load[1] ? select[1] : select[0];
    assign pointer_next = served_here != '0 ? above(last) : pointer_q;
    assign choice[combination] = {load, select, served_here, pointer_next};
  end

  // port gate
  // We keep our own copies of the core port gate and of the initialization flag in the north
  // band, so that no gate flop in the south band drives the window-update valids across the die.
  // The gate copy loads the same next value at the same edge as the south band's gate. The flag
  // copy opens the ports one cycle after the input ports, when no update can exist yet.
  logic port_open_q;
  logic init_done_q;
  logic wup_open;

  always_ff @(posedge clk) begin
    port_open_q <= port_open_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= init_done;
    end
  end

  assign wup_open = port_open_q & init_done_q;

  logic [1:0] taken;
  choice_t chosen;

  assign taken = out_valid_q & {wup1_ready, wup0_ready} & {2{wup_open}};
  assign chosen = choice[{wup1_ready & wup_open, wup0_ready & wup_open}];
  assign served = chosen.served;

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '1;
    end else begin
      pointer_q <= chosen.pointer;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_output
    logic [NUM_SLICES-1:0] select;
    logic [WUP_W-1:0] selected_data;

    assign select = chosen.select[port];

    always_comb begin
      selected_data = '0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        selected_data = selected_data | (head[slice] & {WUP_W{select[slice]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_q[port] <= 1'b0;
        owner_q[port] <= '0;
      end else if (chosen.load[port]) begin
        out_valid_q[port] <= 1'b1;
        owner_q[port] <= select;
      end else if (taken[port]) begin
        out_valid_q[port] <= 1'b0;
        owner_q[port] <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (chosen.load[port]) begin
        out_data_q[port] <= selected_data;
      end
    end
  end

  assign wup0_valid = out_valid_q[0] & wup_open;
  assign wup1_valid = out_valid_q[1] & wup_open;
  assign wup0_data = out_data_q[0];
  assign wup1_data = out_data_q[1];
  assign transfer = taken;

  // merge credits back down the spine
  logic [NUM_SLICES-1:0] north_credit_q;
  logic [NUM_SLICES-1:0] mid_credit_q;
  logic [NUM_SLICES-1:0] row_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_credit_q <= '0;
      mid_credit_q <= '0;
      row_credit_q <= '0;
    end else begin
      north_credit_q <= served;
      mid_credit_q <= north_credit_q;
      row_credit_q <= mid_credit_q;
    end
  end

  assign slice_upd_credit = row_credit_q;

endmodule
