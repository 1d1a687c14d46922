# Pukeko-CCE top, scan shift mode

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name bus_clk -period 10000 [get_ports bus_clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 33 [get_clocks {core_clk csr_clk}]
set_clock_uncertainty -setup 30 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk bus_clk csr_clk}]

# Test controls
# Held at 1 because every flop takes its scan input and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]
# Held at 1 because the tester drives the resets straight past their synchronizers in test mode.
set_case_analysis 1 [get_ports test_mode]

source constraints/pukeko_cce.common.sdc

# Port budgets
# The tester drives and samples every port against the clock of its domain, with 40% of the
# shift period on each side.
set budget 4000
set input_ports [dict create \
  core_clk {snd0_valid snd0_data snd1_valid snd1_data rpl0_valid rpl0_data rpl1_valid rpl1_data
            wup0_ready wup1_ready core_rst_n scan_en test_mode} \
  bus_clk {bus_in bus_rst_n} \
  csr_clk {csr_req csr_we csr_addr csr_wdata csr_rst_n}]
set output_ports [dict create \
  core_clk {snd0_ready snd1_ready rpl0_ready rpl1_ready wup0_valid wup0_data wup1_valid wup1_data} \
  bus_clk {bus_out} \
  csr_clk {csr_ack csr_rdata}]
foreach clock {core_clk bus_clk csr_clk} {
  set inputs [get_ports [concat [dict get $input_ports $clock] [dict get $scan_inputs $clock]]]
  set outputs [get_ports [concat [dict get $output_ports $clock] [dict get $scan_outputs $clock]]]
  set_input_delay {*}[dict get $reference $clock] -max $budget $inputs
  set_input_delay {*}[dict get $reference $clock] -min 0 $inputs
  set_output_delay {*}[dict get $reference $clock] -max $budget $outputs
  set_output_delay {*}[dict get $reference $clock] -min 0 $outputs
}

source constraints/pukeko_cce.crossings.sdc
