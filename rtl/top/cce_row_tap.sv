// Spine registers of one row: the dispatch tap that drives the row's slices, the row register of
// their queue credits, and the row's copy of the core reset.
module cce_row_tap
  import cce_pkg::*;
#(
  parameter int ROW_SLICES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic row_rst_n,

  input  logic [ROW_SLICES-1:0][1:0] rpl_valid,
  input  logic [1:0][SLICE_RPL_W-1:0] rpl_data,
  input  logic [ROW_SLICES-1:0][1:0] snd_valid,
  input  logic [1:0][SLICE_SND_W-1:0] snd_data,

  output logic [ROW_SLICES-1:0][1:0] slice_rpl_valid,
  output logic [1:0][SLICE_RPL_W-1:0] slice_rpl_data,
  output logic [ROW_SLICES-1:0][1:0] slice_snd_valid,
  output logic [1:0][SLICE_SND_W-1:0] slice_snd_data,

  input  logic [ROW_SLICES-1:0][1:0] slice_rpl_credit,
  input  logic [ROW_SLICES-1:0] slice_snd_credit,
  output logic [ROW_SLICES-1:0][1:0] rpl_credit,
  output logic [ROW_SLICES-1:0] snd_credit
);

  // reset copy for the row's slices
  logic row_rst_n_q;

  always_ff @(posedge clk) begin
    row_rst_n_q <= rst_n;
  end

  assign row_rst_n = row_rst_n_q;

  // tap
  logic [ROW_SLICES-1:0][1:0] rpl_valid_q;
  logic [ROW_SLICES-1:0][1:0] snd_valid_q;
  logic [1:0][SLICE_RPL_W-1:0] rpl_data_q;
  logic [1:0][SLICE_SND_W-1:0] snd_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_valid_q <= '0;
      snd_valid_q <= '0;
    end else begin
      rpl_valid_q <= rpl_valid;
      snd_valid_q <= snd_valid;
    end
  end

  always_ff @(posedge clk) begin
    rpl_data_q <= rpl_data;
    snd_data_q <= snd_data;
  end

  assign slice_rpl_valid = rpl_valid_q;
  assign slice_snd_valid = snd_valid_q;
  assign slice_rpl_data = rpl_data_q;
  assign slice_snd_data = snd_data_q;

  // credits
  logic [ROW_SLICES-1:0][1:0] rpl_credit_q;
  logic [ROW_SLICES-1:0] snd_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_credit_q <= '0;
      snd_credit_q <= '0;
    end else begin
      rpl_credit_q <= slice_rpl_credit;
      snd_credit_q <= slice_snd_credit;
    end
  end

  assign rpl_credit = rpl_credit_q;
  assign snd_credit = snd_credit_q;

endmodule
