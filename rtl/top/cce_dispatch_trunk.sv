// Dispatch trunk up the spine: a mid-height register, then one tap per row that drives the row's
// two slices (slice 2r west, 2r+1 east). Queue credits come back down through the row's register
// and a mid-height register. The trunk never stalls, because the input stage only sends what the
// credits allow.
module cce_dispatch_trunk
  import cce_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic clk,
  input  logic rst_n,
  output logic [NUM_SLICES-1:0] slice_rst_n,

  input  logic [1:0][NUM_SLICES-1:0] rpl_valid,
  input  logic [1:0][SLICE_RPL_W-1:0] rpl_data,
  input  logic [1:0][NUM_SLICES-1:0] snd_valid,
  input  logic [1:0][SLICE_SND_W-1:0] snd_data,

  output logic [NUM_SLICES-1:0][1:0] slice_rpl_valid,
  output logic [NUM_SLICES-1:0][1:0][SLICE_RPL_W-1:0] slice_rpl_data,
  output logic [NUM_SLICES-1:0][1:0] slice_snd_valid,
  output logic [NUM_SLICES-1:0][1:0][SLICE_SND_W-1:0] slice_snd_data,

  input  logic [NUM_SLICES-1:0][1:0] slice_rpl_credit,
  input  logic [NUM_SLICES-1:0] slice_snd_credit,
  output logic [1:0][NUM_SLICES-1:0] rpl_credit,
  output logic [NUM_SLICES-1:0] snd_credit
);

  localparam int NUM_ROWS = (NUM_SLICES + 1) / 2;

  // mid-height register, valids regrouped per slice
  logic [NUM_SLICES-1:0][1:0] rpl_valid_by_slice;
  logic [NUM_SLICES-1:0][1:0] snd_valid_by_slice;
  logic [NUM_SLICES-1:0][1:0] mid_rpl_valid_q;
  logic [NUM_SLICES-1:0][1:0] mid_snd_valid_q;
  logic [1:0][SLICE_RPL_W-1:0] mid_rpl_data_q;
  logic [1:0][SLICE_SND_W-1:0] mid_snd_data_q;

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_regroup
    assign rpl_valid_by_slice[slice] = {rpl_valid[1][slice], rpl_valid[0][slice]};
    assign snd_valid_by_slice[slice] = {snd_valid[1][slice], snd_valid[0][slice]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_rpl_valid_q <= '0;
      mid_snd_valid_q <= '0;
    end else begin
      mid_rpl_valid_q <= rpl_valid_by_slice;
      mid_snd_valid_q <= snd_valid_by_slice;
    end
  end

  always_ff @(posedge clk) begin
    mid_rpl_data_q <= rpl_data;
    mid_snd_data_q <= snd_data;
  end

  // row taps
  logic [NUM_SLICES-1:0][1:0] row_rpl_credit;
  logic [NUM_SLICES-1:0] row_snd_credit;

  for (genvar row = 0; row < NUM_ROWS; row++) begin : g_row
    localparam int FIRST = 2 * row;
    localparam int ROW_SLICES = FIRST + 1 < NUM_SLICES ? 2 : 1;
    localparam int LAST = FIRST + ROW_SLICES - 1;

    logic row_rst_n;
    logic [1:0][SLICE_RPL_W-1:0] row_rpl_data;
    logic [1:0][SLICE_SND_W-1:0] row_snd_data;

    cce_row_tap #(
      .ROW_SLICES(ROW_SLICES)
    ) u_tap (
      .clk(clk),
      .rst_n(rst_n),
      .row_rst_n(row_rst_n),
      .rpl_valid(mid_rpl_valid_q[LAST:FIRST]),
      .rpl_data(mid_rpl_data_q),
      .snd_valid(mid_snd_valid_q[LAST:FIRST]),
      .snd_data(mid_snd_data_q),
      .slice_rpl_valid(slice_rpl_valid[LAST:FIRST]),
      .slice_rpl_data(row_rpl_data),
      .slice_snd_valid(slice_snd_valid[LAST:FIRST]),
      .slice_snd_data(row_snd_data),
      .slice_rpl_credit(slice_rpl_credit[LAST:FIRST]),
      .slice_snd_credit(slice_snd_credit[LAST:FIRST]),
      .rpl_credit(row_rpl_credit[LAST:FIRST]),
      .snd_credit(row_snd_credit[LAST:FIRST])
    );

    for (genvar slice = FIRST; slice <= LAST; slice++) begin : g_slice
      assign slice_rst_n[slice] = row_rst_n;
      assign slice_rpl_data[slice] = row_rpl_data;
      assign slice_snd_data[slice] = row_snd_data;
    end
  end

  // credits at mid-height, regrouped per stream
  logic [1:0][NUM_SLICES-1:0] rpl_credit_by_stream;
  logic [1:0][NUM_SLICES-1:0] mid_rpl_credit_q;
  logic [NUM_SLICES-1:0] mid_snd_credit_q;

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_credit
    assign rpl_credit_by_stream[0][slice] = row_rpl_credit[slice][0];
    assign rpl_credit_by_stream[1][slice] = row_rpl_credit[slice][1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_rpl_credit_q <= '0;
      mid_snd_credit_q <= '0;
    end else begin
      mid_rpl_credit_q <= rpl_credit_by_stream;
      mid_snd_credit_q <= row_snd_credit;
    end
  end

  assign rpl_credit = mid_rpl_credit_q;
  assign snd_credit = mid_snd_credit_q;

endmodule
