// Two-entry input buffer of one stream. Ready comes from a register, so the second entry catches
// the beat that arrives while the head is held. Every entry also counts how many entries of the
// other stream of its kind, and of each stream of the other kind, are older than itself, which the
// input stage needs for per-flow order.
module cce_skid_buffer #(
  parameter int WIDTH = 64,
  parameter bit TIE_OLDER = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_open,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic pop,
  input  logic [1:0] other_count,
  input  logic other_push,
  input  logic other_pop,
  input  logic [1:0][1:0] cross_count,
  input  logic [1:0] cross_push,
  input  logic [1:0] cross_pop,
  output logic push,
  output logic [1:0] count,
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] next_data,
  output logic [1:0] head_older,
  output logic [1:0][1:0] head_cross_older
);

  logic [1:0] count_q;
  logic ready_q;
  logic [1:0][WIDTH-1:0] data_q;
  logic [1:0][1:0] older_q;
  logic [1:0][1:0][1:0] cross_q;

  assign in_ready = ready_q & port_open;
  assign push = in_valid & in_ready;
  assign count = count_q;
  assign head_data = data_q[0];
  assign next_data = data_q[1];
  assign head_older = older_q[0];
  assign head_cross_older = cross_q[0];

  // occupancy and ready
  logic [1:0] count_after_pop;
  logic [1:0] count_next;

  assign count_after_pop = count_q - {1'b0, pop};
  assign count_next = count_after_pop + {1'b0, push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      ready_q <= 1'b1;
    end else begin
      count_q <= count_next;
      ready_q <= count_next != 2'd2;
    end
  end

  // age against the other stream
  // TIE_OLDER is set on stream 1: an entry the other stream takes in the same cycle is older.
  logic [1:0] other_left;
  logic [1:0] new_older;
  logic [1:0][1:0] aged;

  assign other_left = other_count - {1'b0, other_pop};
  assign new_older = other_left + {1'b0, TIE_OLDER & other_push};

  for (genvar entry = 0; entry < 2; entry++) begin : g_age
    assign aged[entry] = (other_pop && older_q[entry] != 2'd0) ? older_q[entry] - 2'd1 : older_q[entry];
  end

  // entries, head always in entry 0
  always_ff @(posedge clk) begin
    if (push && count_after_pop == 2'd0) begin
      data_q[0] <= in_data;
      older_q[0] <= new_older;
    end else if (pop) begin
      data_q[0] <= data_q[1];
      older_q[0] <= aged[1];
    end else begin
      older_q[0] <= aged[0];
    end

    if (push && count_after_pop == 2'd1) begin
      data_q[1] <= in_data;
      older_q[1] <= new_older;
    end else begin
      older_q[1] <= aged[1];
    end
  end

  // age against both streams of the other kind
  // A send and a reply taken in the same cycle are not ordered, so an entry of the other kind taken
  // in the same cycle never counts as older.
  logic [1:0][1:0] cross_left;
  logic [1:0][1:0][1:0] cross_aged;

  for (genvar stream = 0; stream < 2; stream++) begin : g_cross
    assign cross_left[stream] = cross_count[stream] - {1'b0, cross_pop[stream]};

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      assign cross_aged[entry][stream] = (cross_pop[stream] && cross_q[entry][stream] != 2'd0)
                                       ? cross_q[entry][stream] - 2'd1
                                       : cross_q[entry][stream];
    end
  end

  always_ff @(posedge clk) begin
    if (push && count_after_pop == 2'd0) begin
      cross_q[0] <= cross_left;
    end else if (pop) begin
      cross_q[0] <= cross_aged[1];
    end else begin
      cross_q[0] <= cross_aged[0];
    end

    if (push && count_after_pop == 2'd1) begin
      cross_q[1] <= cross_left;
    end else begin
      cross_q[1] <= cross_aged[1];
    end
  end

endmodule
