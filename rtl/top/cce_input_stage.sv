// South-band input stage for the two send and two reply streams. Each stream lands in its own skid
// buffer, and the head moves to the stream's dispatch register once its slice has a queue credit and
// no other skid buffer holds an older entry of the same flow, of either kind. The dispatch register
// carries the slice as a one-hot valid, the local index, and for replies the class entry read in that
// cycle.
module cce_input_stage
  import cce_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_open,

  input  logic snd0_valid,
  output logic snd0_ready,
  input  logic [SND_W-1:0] snd0_data,
  input  logic snd1_valid,
  output logic snd1_ready,
  input  logic [SND_W-1:0] snd1_data,
  input  logic rpl0_valid,
  output logic rpl0_ready,
  input  logic [RPL_W-1:0] rpl0_data,
  input  logic rpl1_valid,
  output logic rpl1_ready,
  input  logic [RPL_W-1:0] rpl1_data,

  output logic [1:0][CLASS_W-1:0] class_index,
  input  class_entry_t [1:0] class_entry,

  input  logic [1:0][NUM_SLICES-1:0] rpl_credit,
  input  logic [NUM_SLICES-1:0] snd_credit,

  output logic [1:0][NUM_SLICES-1:0] rpl_valid,
  output logic [1:0][SLICE_RPL_W-1:0] rpl_data,
  output logic [1:0][NUM_SLICES-1:0] snd_valid,
  output logic [1:0][SLICE_SND_W-1:0] snd_data,

  output logic [3:0] transfer,
  output logic [3:0] drop,
  output logic init_done
);

  localparam int SLICE_W = $clog2(NUM_SLICES);
  localparam int RPL_CREDIT_W = $clog2(RPL_QUEUE_DEPTH + 1);
  localparam int SND_CREDIT_W = $clog2(SND_QUEUE_DEPTH + 1);

  // port fields
  localparam int RPL_RX_LSB = DWELL_W;
  localparam int RPL_SEQ_LSB = RPL_RX_LSB + TIME_W;
  localparam int RPL_CLASS_LSB = RPL_SEQ_LSB + SEQ_W;
  localparam int SND_SEQ_LSB = TIME_W;
  localparam logic [FLOW_W:0] FLOW_LIMIT = (FLOW_W + 1)'(256 * NUM_SLICES);

  // Division by NUM_SLICES as a multiply by 2^14 / NUM_SLICES rounded up. This is exact for every
  // 11-bit flow up to twelve slices.
  localparam int RECIPROCAL_SHIFT = 14;
  localparam int PRODUCT_W = FLOW_W + RECIPROCAL_SHIFT;
  localparam logic [PRODUCT_W-1:0] RECIPROCAL = PRODUCT_W'(((1 << RECIPROCAL_SHIFT) + NUM_SLICES - 1) / NUM_SLICES);

  function automatic logic [FLOW_W-1:0] flow_quotient(input logic [FLOW_W-1:0] flow);
    return FLOW_W'((PRODUCT_W'(flow) * RECIPROCAL) >> RECIPROCAL_SHIFT);
  endfunction

  function automatic logic [SLICE_W-1:0] flow_slice(input logic [FLOW_W-1:0] flow, input logic [FLOW_W-1:0] quotient);
    return SLICE_W'(flow - quotient * FLOW_W'(NUM_SLICES));
  endfunction

  function automatic logic in_range(input logic [FLOW_W-1:0] flow);
    return {1'b0, flow} < FLOW_LIMIT;
  endfunction

  // skid buffers
  logic [1:0] snd_push;
  logic [1:0] snd_pop;
  logic [1:0][1:0] snd_count;
  logic [1:0][1:0] snd_head_older;
  logic [1:0][1:0][1:0] snd_head_reply_older;
  logic [1:0][SND_W-1:0] snd_head;
  logic [1:0][SND_W-1:0] snd_next;
  logic [1:0] rpl_push;
  logic [1:0] rpl_pop;
  logic [1:0][1:0] rpl_count;
  logic [1:0][1:0] rpl_head_older;
  logic [1:0][1:0][1:0] rpl_head_send_older;
  logic [1:0][RPL_W-1:0] rpl_head;
  logic [1:0][RPL_W-1:0] rpl_next;
  logic [1:0] snd_in_valid;
  logic [1:0] snd_in_ready;
  logic [1:0][SND_W-1:0] snd_in_data;
  logic [1:0] rpl_in_valid;
  logic [1:0] rpl_in_ready;
  logic [1:0][RPL_W-1:0] rpl_in_data;
  logic init_done_q;
  logic streams_open;

  assign streams_open = port_open & init_done_q;

  assign snd_in_valid = {snd1_valid, snd0_valid};
  assign snd_in_data = {snd1_data, snd0_data};
  assign rpl_in_valid = {rpl1_valid, rpl0_valid};
  assign rpl_in_data = {rpl1_data, rpl0_data};
  assign snd0_ready = snd_in_ready[0];
  assign snd1_ready = snd_in_ready[1];
  assign rpl0_ready = rpl_in_ready[0];
  assign rpl1_ready = rpl_in_ready[1];

  for (genvar stream = 0; stream < 2; stream++) begin : g_skid
    cce_skid_buffer #(
      .WIDTH(SND_W),
      .TIE_OLDER(stream == 1)
    ) u_snd (
      .clk(clk),
      .rst_n(rst_n),
      .port_open(streams_open),
      .in_valid(snd_in_valid[stream]),
      .in_ready(snd_in_ready[stream]),
      .in_data(snd_in_data[stream]),
      .pop(snd_pop[stream]),
      .other_count(snd_count[1-stream]),
      .other_push(snd_push[1-stream]),
      .other_pop(snd_pop[1-stream]),
      .cross_count(rpl_count),
      .cross_push(rpl_push),
      .cross_pop(rpl_pop),
      .push(snd_push[stream]),
      .count(snd_count[stream]),
      .head_data(snd_head[stream]),
      .next_data(snd_next[stream]),
      .head_older(snd_head_older[stream]),
      .head_cross_older(snd_head_reply_older[stream])
    );

    cce_skid_buffer #(
      .WIDTH(RPL_W),
      .TIE_OLDER(stream == 1)
    ) u_rpl (
      .clk(clk),
      .rst_n(rst_n),
      .port_open(streams_open),
      .in_valid(rpl_in_valid[stream]),
      .in_ready(rpl_in_ready[stream]),
      .in_data(rpl_in_data[stream]),
      .pop(rpl_pop[stream]),
      .other_count(rpl_count[1-stream]),
      .other_push(rpl_push[1-stream]),
      .other_pop(rpl_pop[1-stream]),
      .cross_count(snd_count),
      .cross_push(snd_push),
      .cross_pop(snd_pop),
      .push(rpl_push[stream]),
      .count(rpl_count[stream]),
      .head_data(rpl_head[stream]),
      .next_data(rpl_next[stream]),
      .head_older(rpl_head_older[stream]),
      .head_cross_older(rpl_head_send_older[stream])
    );
  end

  // head decode and order rule
  // A head waits while one of the other buffers' older entries has its flow. Those are the first
  // head_older entries of the other stream of its kind, and the first head_cross_older entries of
  // each stream of the other kind. A send that overtook an older reply of its flow could overwrite
  // the probe that the reply is still owed, and a reply that overtook an older send would miss it.
  logic [1:0][FLOW_W-1:0] snd_flow;
  logic [1:0][FLOW_W-1:0] rpl_flow;
  logic [1:0] snd_in_range;
  logic [1:0] rpl_in_range;
  logic [1:0][SLICE_W-1:0] snd_slice;
  logic [1:0][SLICE_W-1:0] rpl_slice;
  logic [1:0][FLOW_W-1:0] snd_quotient;
  logic [1:0][FLOW_W-1:0] rpl_quotient;
  logic [1:0] snd_blocked;
  logic [1:0] rpl_blocked;
  logic [1:0][1:0] snd_reply_blocks;
  logic [1:0][1:0] rpl_send_blocks;

  for (genvar stream = 0; stream < 2; stream++) begin : g_head
    localparam int OTHER = 1 - stream;

    assign snd_flow[stream] = snd_head[stream][SND_W-1 -: FLOW_W];
    assign rpl_flow[stream] = rpl_head[stream][RPL_W-1 -: FLOW_W];
    assign snd_in_range[stream] = in_range(snd_flow[stream]);
    assign rpl_in_range[stream] = in_range(rpl_flow[stream]);
    assign snd_quotient[stream] = flow_quotient(snd_flow[stream]);
    assign rpl_quotient[stream] = flow_quotient(rpl_flow[stream]);
    assign snd_slice[stream] = flow_slice(snd_flow[stream], snd_quotient[stream]);
    assign rpl_slice[stream] = flow_slice(rpl_flow[stream], rpl_quotient[stream]);

    assign snd_blocked[stream] = (snd_head_older[stream] != 2'd0 && snd_flow[OTHER] == snd_flow[stream])
                               || (snd_head_older[stream] == 2'd2 && snd_next[OTHER][SND_W-1 -: FLOW_W] == snd_flow[stream])
                               || (|snd_reply_blocks[stream]);
    assign rpl_blocked[stream] = (rpl_head_older[stream] != 2'd0 && rpl_flow[OTHER] == rpl_flow[stream])
                               || (rpl_head_older[stream] == 2'd2 && rpl_next[OTHER][RPL_W-1 -: FLOW_W] == rpl_flow[stream])
                               || (|rpl_send_blocks[stream]);

    for (genvar other_kind = 0; other_kind < 2; other_kind++) begin : g_cross
      assign snd_reply_blocks[stream][other_kind] =
          (snd_head_reply_older[stream][other_kind] != 2'd0 && rpl_flow[other_kind] == snd_flow[stream])
          || (snd_head_reply_older[stream][other_kind] == 2'd2 && rpl_next[other_kind][RPL_W-1 -: FLOW_W] == snd_flow[stream]);
      assign rpl_send_blocks[stream][other_kind] =
          (rpl_head_send_older[stream][other_kind] != 2'd0 && snd_flow[other_kind] == rpl_flow[stream])
          || (rpl_head_send_older[stream][other_kind] == 2'd2 && snd_next[other_kind][SND_W-1 -: FLOW_W] == rpl_flow[stream]);
    end

    assign class_index[stream] = rpl_head[stream][RPL_CLASS_LSB +: CLASS_W];
  end

  // reply moves
  logic [1:0][NUM_SLICES-1:0] rpl_has_credit;
  logic [NUM_SLICES-1:0] snd_has_one;
  logic [NUM_SLICES-1:0] snd_has_two;
  logic [1:0] rpl_go;

  for (genvar stream = 0; stream < 2; stream++) begin : g_rpl_move
    assign rpl_go[stream] = rpl_count[stream] != 2'd0
                          && rpl_in_range[stream]
                          && !rpl_blocked[stream]
                          && rpl_has_credit[stream][rpl_slice[stream]];
    assign rpl_pop[stream] = rpl_go[stream] || (rpl_count[stream] != 2'd0 && !rpl_in_range[stream]);
  end

  // send moves
  // Both heads share the slice's send queue, so two sends to one slice need two credits and with
  // one credit only the older head goes.
  logic [1:0] snd_want;
  logic [1:0] snd_go;
  logic snd_same_slice;
  logic snd0_older;

  for (genvar stream = 0; stream < 2; stream++) begin : g_snd_want
    assign snd_want[stream] = snd_count[stream] != 2'd0
                            && snd_in_range[stream]
                            && !snd_blocked[stream]
                            && snd_has_one[snd_slice[stream]];
  end

  assign snd_same_slice = snd_want[0] && snd_want[1] && snd_slice[0] == snd_slice[1];
  assign snd0_older = snd_head_older[1] != 2'd0;
  assign snd_go[0] = snd_want[0] && (!snd_same_slice || snd_has_two[snd_slice[0]] || snd0_older);
  assign snd_go[1] = snd_want[1] && (!snd_same_slice || snd_has_two[snd_slice[1]] || !snd0_older);

  for (genvar stream = 0; stream < 2; stream++) begin : g_snd_pop
    assign snd_pop[stream] = snd_go[stream] || (snd_count[stream] != 2'd0 && !snd_in_range[stream]);
  end

  // credit counters
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_credit
    logic [1:0][RPL_CREDIT_W-1:0] rpl_credits_q;
    logic [SND_CREDIT_W-1:0] snd_credits_q;
    logic [1:0] rpl_take;
    logic [1:0] snd_take;

    assign rpl_take[0] = rpl_go[0] && rpl_slice[0] == SLICE_W'(slice);
    assign rpl_take[1] = rpl_go[1] && rpl_slice[1] == SLICE_W'(slice);
    assign snd_take[0] = snd_go[0] && snd_slice[0] == SLICE_W'(slice);
    assign snd_take[1] = snd_go[1] && snd_slice[1] == SLICE_W'(slice);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rpl_credits_q <= '0;
        snd_credits_q <= '0;
      end else begin
        rpl_credits_q[0] <= rpl_credits_q[0] + RPL_CREDIT_W'(rpl_credit[0][slice]) - RPL_CREDIT_W'(rpl_take[0]);
        rpl_credits_q[1] <= rpl_credits_q[1] + RPL_CREDIT_W'(rpl_credit[1][slice]) - RPL_CREDIT_W'(rpl_take[1]);
        snd_credits_q <= snd_credits_q + SND_CREDIT_W'(snd_credit[slice]) - SND_CREDIT_W'(snd_take[0]) - SND_CREDIT_W'(snd_take[1]);
      end
    end

    assign rpl_has_credit[0][slice] = rpl_credits_q[0] != '0;
    assign rpl_has_credit[1][slice] = rpl_credits_q[1] != '0;
    assign snd_has_one[slice] = snd_credits_q != '0;
    assign snd_has_two[slice] = snd_credits_q > SND_CREDIT_W'(1);
  end

  // initialization done
  // A slice returns its first credits only after it has written its memories.
  logic [NUM_SLICES-1:0] slice_started_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_started_q <= '0;
      init_done_q <= 1'b0;
    end else begin
      slice_started_q <= slice_started_q | rpl_credit[0] | rpl_credit[1] | snd_credit;
      init_done_q <= &slice_started_q;
    end
  end

  assign init_done = init_done_q;

  // dispatch registers
  logic [1:0][NUM_SLICES-1:0] rpl_valid_next;
  logic [1:0][NUM_SLICES-1:0] snd_valid_next;
  logic [1:0][SLICE_RPL_W-1:0] rpl_data_next;
  logic [1:0][SLICE_SND_W-1:0] snd_data_next;
  logic [1:0][NUM_SLICES-1:0] rpl_valid_q;
  logic [1:0][NUM_SLICES-1:0] snd_valid_q;
  logic [1:0][SLICE_RPL_W-1:0] rpl_data_q;
  logic [1:0][SLICE_SND_W-1:0] snd_data_q;

  for (genvar stream = 0; stream < 2; stream++) begin : g_dispatch
    assign rpl_valid_next[stream] = rpl_go[stream] ? NUM_SLICES'(1) << rpl_slice[stream] : '0;
    assign snd_valid_next[stream] = snd_go[stream] ? NUM_SLICES'(1) << snd_slice[stream] : '0;
    assign rpl_data_next[stream] = {
      rpl_quotient[stream][LOCAL_W-1:0],
      rpl_head[stream][RPL_SEQ_LSB +: TAGSEQ_W],
      rpl_head[stream][RPL_RX_LSB +: TIME_W],
      rpl_head[stream][DWELL_W-1:0],
      class_entry[stream]
    };
    assign snd_data_next[stream] = {
      snd_quotient[stream][LOCAL_W-1:0],
      snd_head[stream][SND_SEQ_LSB +: TAGSEQ_W],
      snd_head[stream][TIME_W-1:0]
    };
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_valid_q <= '0;
      snd_valid_q <= '0;
    end else begin
      rpl_valid_q <= rpl_valid_next;
      snd_valid_q <= snd_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    rpl_data_q <= rpl_data_next;
    snd_data_q <= snd_data_next;
  end

  assign rpl_valid = rpl_valid_q;
  assign rpl_data = rpl_data_q;
  assign snd_valid = snd_valid_q;
  assign snd_data = snd_data_q;

  // events for the stream counters
  assign transfer = {rpl_push, snd_push};
  assign drop = {rpl_pop & ~rpl_go, snd_pop & ~snd_go};

endmodule
