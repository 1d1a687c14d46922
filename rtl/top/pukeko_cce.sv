// Pukeko-CCE top level. Replies and sends enter in the south band, take a slice credit and go up the
// dispatch trunk to their slice, and window updates come back up the spine to the merge in the
// north band. The class table and the register port sit in the south band, and the receive bus
// crosses the block in two stages on its own clock.
module pukeko_cce
  import cce_pkg::*;
#(
  parameter int NUM_SLICES = 6,
  localparam int SCAN_CHAINS = NUM_SLICES * SLICE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + BUS_SCAN_CHAINS + CSR_SCAN_CHAINS
) (
  input  logic core_clk,
  input  logic bus_clk,
  input  logic csr_clk,
  input  logic core_rst_n,
  input  logic bus_rst_n,
  input  logic csr_rst_n,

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

  output logic wup0_valid,
  input  logic wup0_ready,
  output logic [WUP_W-1:0] wup0_data,
  output logic wup1_valid,
  input  logic wup1_ready,
  output logic [WUP_W-1:0] wup1_data,

  input  logic [BUS_W-1:0] bus_in,
  output logic [BUS_W-1:0] bus_out,

  input  logic csr_req,
  input  logic csr_we,
  input  logic [9:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLICE_CHAINS = NUM_SLICES * SLICE_SCAN_CHAINS;

  // resets
  logic core_reset_n;
  logic core_port_open;
  logic core_port_open_next;
  logic bus_reset_n;
  logic bus_port_open_unused;
  logic csr_reset_n;
  logic csr_port_open;

  cce_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_pin_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n),
    .port_open(core_port_open),
    .port_open_next(core_port_open_next)
  );

  // The bus has no handshake, so its port gate drives nothing.
  cce_reset_sync u_bus_reset (
    .clk(bus_clk),
    .rst_pin_n(bus_rst_n),
    .test_mode(test_mode),
    .rst_n(bus_reset_n),
    .port_open(bus_port_open_unused),
    .port_open_next()
  );

  cce_reset_sync u_csr_reset (
    .clk(csr_clk),
    .rst_pin_n(csr_rst_n),
    .test_mode(test_mode),
    .rst_n(csr_reset_n),
    .port_open(csr_port_open),
    .port_open_next()
  );

  logic init_done;

  // input stage
  logic [1:0][CLASS_W-1:0] class_index;
  class_entry_t [1:0] class_entry;
  logic [1:0][NUM_SLICES-1:0] rpl_credit;
  logic [NUM_SLICES-1:0] snd_credit;
  logic [1:0][NUM_SLICES-1:0] dispatch_rpl_valid;
  logic [1:0][SLICE_RPL_W-1:0] dispatch_rpl_data;
  logic [1:0][NUM_SLICES-1:0] dispatch_snd_valid;
  logic [1:0][SLICE_SND_W-1:0] dispatch_snd_data;
  logic [3:0] input_transfer;
  logic [3:0] input_drop;

  cce_input_stage #(
    .NUM_SLICES(NUM_SLICES)
  ) u_input_stage (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_open(core_port_open),
    .snd0_valid(snd0_valid),
    .snd0_ready(snd0_ready),
    .snd0_data(snd0_data),
    .snd1_valid(snd1_valid),
    .snd1_ready(snd1_ready),
    .snd1_data(snd1_data),
    .rpl0_valid(rpl0_valid),
    .rpl0_ready(rpl0_ready),
    .rpl0_data(rpl0_data),
    .rpl1_valid(rpl1_valid),
    .rpl1_ready(rpl1_ready),
    .rpl1_data(rpl1_data),
    .class_index(class_index),
    .class_entry(class_entry),
    .rpl_credit(rpl_credit),
    .snd_credit(snd_credit),
    .rpl_valid(dispatch_rpl_valid),
    .rpl_data(dispatch_rpl_data),
    .snd_valid(dispatch_snd_valid),
    .snd_data(dispatch_snd_data),
    .transfer(input_transfer),
    .drop(input_drop),
    .init_done(init_done)
  );

  // class table
  logic class_write;
  logic [CLASS_W-1:0] access_class;
  logic [1:0] access_word;
  logic [31:0] class_write_data;
  logic [31:0] class_read_data;

  cce_class_table u_class_table (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .lookup_class(class_index),
    .lookup_entry(class_entry),
    .write(class_write),
    .access_class(access_class),
    .access_word(access_word),
    .write_data(class_write_data),
    .read_data(class_read_data)
  );

  // dispatch trunk
  // The slices take the core reset from a flop in their own row, so a slice has no input that
  // is not driven by a register.
  logic [NUM_SLICES-1:0] slice_reset_n;
  logic [NUM_SLICES-1:0][1:0] slice_rpl_valid;
  logic [NUM_SLICES-1:0][1:0][SLICE_RPL_W-1:0] slice_rpl_data;
  logic [NUM_SLICES-1:0][1:0] slice_snd_valid;
  logic [NUM_SLICES-1:0][1:0][SLICE_SND_W-1:0] slice_snd_data;
  logic [NUM_SLICES-1:0][1:0] slice_rpl_credit;
  logic [NUM_SLICES-1:0] slice_snd_credit;

  cce_dispatch_trunk #(
    .NUM_SLICES(NUM_SLICES)
  ) u_dispatch_trunk (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .slice_rst_n(slice_reset_n),
    .rpl_valid(dispatch_rpl_valid),
    .rpl_data(dispatch_rpl_data),
    .snd_valid(dispatch_snd_valid),
    .snd_data(dispatch_snd_data),
    .slice_rpl_valid(slice_rpl_valid),
    .slice_rpl_data(slice_rpl_data),
    .slice_snd_valid(slice_snd_valid),
    .slice_snd_data(slice_snd_data),
    .slice_rpl_credit(slice_rpl_credit),
    .slice_snd_credit(slice_snd_credit),
    .rpl_credit(rpl_credit),
    .snd_credit(snd_credit)
  );

  // merge
  logic [NUM_SLICES-1:0] slice_upd_valid;
  logic [NUM_SLICES-1:0][SLICE_UPD_W-1:0] slice_upd_data;
  logic [NUM_SLICES-1:0] slice_upd_credit;
  logic [1:0] merge_transfer;

  cce_merge #(
    .NUM_SLICES(NUM_SLICES)
  ) u_merge (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .port_open_next(core_port_open_next),
    .init_done(init_done),
    .slice_upd_valid(slice_upd_valid),
    .slice_upd_data(slice_upd_data),
    .slice_upd_credit(slice_upd_credit),
    .wup0_valid(wup0_valid),
    .wup0_ready(wup0_ready),
    .wup0_data(wup0_data),
    .wup1_valid(wup1_valid),
    .wup1_ready(wup1_ready),
    .wup1_data(wup1_data),
    .transfer(merge_transfer)
  );

  // register port
  logic [2:0] cnt_sel;
  logic [NUM_SLICES-1:0][31:0] cnt_data;
  logic [3:0] stream_counter_index;
  logic [31:0] stream_counter_data;

  cce_csr_port #(
    .NUM_SLICES(NUM_SLICES)
  ) u_csr_port (
    .csr_clk(csr_clk),
    .csr_rst_n(csr_reset_n),
    .csr_port_open(csr_port_open),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .init_done(init_done),
    .class_write(class_write),
    .class_index(access_class),
    .class_word(access_word),
    .class_write_data(class_write_data),
    .class_read_data(class_read_data),
    .cnt_sel(cnt_sel),
    .cnt_data(cnt_data),
    .stream_counter_index(stream_counter_index),
    .stream_counter_data(stream_counter_data)
  );

  // stream counters
  cce_stream_counters u_stream_counters (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .transfer({merge_transfer, input_transfer}),
    .drop(input_drop),
    .read_index(stream_counter_index),
    .read_data(stream_counter_data)
  );

  // receive bus
  cce_bus_stage u_bus_stage (
    .clk(bus_clk),
    .rst_n(bus_reset_n),
    .bus_in(bus_in),
    .bus_out(bus_out)
  );

  // slices
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    cce_slice u_slice (
      .core_clk(core_clk),
      .core_rst_n(slice_reset_n[slice]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .rpl0_valid(slice_rpl_valid[slice][0]),
      .rpl0_data(slice_rpl_data[slice][0]),
      .rpl1_valid(slice_rpl_valid[slice][1]),
      .rpl1_data(slice_rpl_data[slice][1]),
      .rpl_credit(slice_rpl_credit[slice]),
      .snd0_valid(slice_snd_valid[slice][0]),
      .snd0_data(slice_snd_data[slice][0]),
      .snd1_valid(slice_snd_valid[slice][1]),
      .snd1_data(slice_snd_data[slice][1]),
      .snd_credit(slice_snd_credit[slice]),
      .upd_valid(slice_upd_valid[slice]),
      .upd_data(slice_upd_data[slice]),
      .upd_credit(slice_upd_credit[slice]),
      .cnt_sel(cnt_sel),
      .cnt_data(cnt_data[slice]),
      .scan_in(scan_in[slice * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
      .scan_out(scan_out[slice * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
    );
  end

  // top-level scan chains
  // Scan insertion stitches the top's own chains later, so their ports are only tied off here.
  logic top_scan_in_unused;

  assign top_scan_in_unused = ^scan_in[SCAN_CHAINS-1:SLICE_CHAINS];
  assign scan_out[SCAN_CHAINS-1:SLICE_CHAINS] = '0;

endmodule
