// Four-state check: after each domain's reset, no control output of pukeko_cce may be unknown.
// +skip_core_reset leaves the core reset high, which must fail the check.
`timescale 1ns/1ps
module fourstate_tb;
  import cce_pkg::*;

  localparam int CHAINS = 6 * SLICE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + BUS_SCAN_CHAINS + CSR_SCAN_CHAINS;

  logic core_clk = 0;
  logic bus_clk = 0;
  logic csr_clk = 0;
  logic core_rst_n = 1;
  logic bus_rst_n = 1;
  logic csr_rst_n = 1;

  always #0.5555 core_clk = ~core_clk;
  always #0.5 bus_clk = ~bus_clk;
  always #5 csr_clk = ~csr_clk;

  logic snd0_ready, snd1_ready, rpl0_ready, rpl1_ready;
  logic wup0_valid, wup1_valid;
  logic [WUP_W-1:0] wup0_data, wup1_data;
  logic [BUS_W-1:0] bus_out;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic [CHAINS-1:0] scan_out;

  pukeko_cce dut (
    .core_clk(core_clk),
    .bus_clk(bus_clk),
    .csr_clk(csr_clk),
    .core_rst_n(core_rst_n),
    .bus_rst_n(bus_rst_n),
    .csr_rst_n(csr_rst_n),
    .snd0_valid(1'b0),
    .snd0_ready(snd0_ready),
    .snd0_data('0),
    .snd1_valid(1'b0),
    .snd1_ready(snd1_ready),
    .snd1_data('0),
    .rpl0_valid(1'b0),
    .rpl0_ready(rpl0_ready),
    .rpl0_data('0),
    .rpl1_valid(1'b0),
    .rpl1_ready(rpl1_ready),
    .rpl1_data('0),
    .wup0_valid(wup0_valid),
    .wup0_ready(1'b1),
    .wup0_data(wup0_data),
    .wup1_valid(wup1_valid),
    .wup1_ready(1'b1),
    .wup1_data(wup1_data),
    .bus_in('0),
    .bus_out(bus_out),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr('0),
    .csr_wdata('0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Window-update data may be unknown while its valid is low; read data and the bus are cleared.
  logic [8:0] controls;
  assign controls = {snd0_ready, snd1_ready, rpl0_ready, rpl1_ready, wup0_valid, wup1_valid, csr_ack,
                     ^csr_rdata, ^bus_out};

  int unknown_cycles = 0;
  bit checking = 0;

  always @(posedge core_clk) begin
    if (checking && $isunknown(controls)) begin
      unknown_cycles++;
      if (unknown_cycles <= 3) begin
        $display("unknown control output at %0t: ready %b%b%b%b, wup valid %b%b, csr_ack %b, read data and bus parity %b%b",
                 $realtime, snd0_ready, snd1_ready, rpl0_ready, rpl1_ready, wup0_valid, wup1_valid, csr_ack,
                 ^csr_rdata, ^bus_out);
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);
    #3;
    if (!$test$plusargs("skip_core_reset")) begin
      core_rst_n = 0;
    end
    bus_rst_n = 0;
    csr_rst_n = 0;
    #100;
    core_rst_n = 1;
    bus_rst_n = 1;
    csr_rst_n = 1;

    // three synchronizer stages and the port gate in the slowest domain
    #60;
    checking = 1;
    repeat (600) @(posedge core_clk);
    if (unknown_cycles == 0) begin
      $display("FOURSTATE PASS: no control output unknown in 600 core cycles after reset");
    end else begin
      $display("FOURSTATE FAIL: control outputs unknown in %0d of 600 core cycles after reset", unknown_cycles);
    end
    $finish;
  end

endmodule
