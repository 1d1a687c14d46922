# Pukeko-CCE port budgets with the functional clocks

set core [dict get $reference core_clk]
set bus [dict get $reference bus_clk]
set csr [dict get $reference csr_clk]

# Send and reply streams
set stream_inputs [get_ports {snd0_valid snd0_data snd1_valid snd1_data rpl0_valid rpl0_data rpl1_valid rpl1_data}]
set stream_readies [get_ports {snd0_ready snd1_ready rpl0_ready rpl1_ready}]
set_input_delay {*}$core -max 445 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 445 $stream_readies
set_output_delay {*}$core -min 0 $stream_readies

# Window updates
set update_outputs [get_ports {wup0_valid wup0_data wup1_valid wup1_data}]
set update_readies [get_ports {wup0_ready wup1_ready}]
set_output_delay {*}$core -max 555 $update_outputs
set_output_delay {*}$core -min 0 $update_outputs
set_input_delay {*}$core -max 555 $update_readies
set_input_delay {*}$core -min 0 $update_readies

# Receive bus
set_input_delay {*}$bus -max 450 [get_ports bus_in]
set_input_delay {*}$bus -min 0 [get_ports bus_in]
set_output_delay {*}$bus -max 450 [get_ports bus_out]
set_output_delay {*}$bus -min 0 [get_ports bus_out]

# Register port
set register_inputs [get_ports {csr_req csr_we csr_addr csr_wdata}]
set register_outputs [get_ports {csr_ack csr_rdata}]
set_input_delay {*}$csr -max 4500 $register_inputs
set_input_delay {*}$csr -min 0 $register_inputs
set_output_delay {*}$csr -max 4500 $register_outputs
set_output_delay {*}$csr -min 0 $register_outputs

# Scan chains
# The scan flops keep their scan-input checks in functional mode, so the chain ports are timed here
# too, each with 40% of the period of its own clock.
foreach clock {core_clk bus_clk csr_clk} {
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}[dict get $reference $clock] -max $budget [get_ports [dict get $scan_inputs $clock]]
  set_input_delay {*}[dict get $reference $clock] -min 0 [get_ports [dict get $scan_inputs $clock]]
  set_output_delay {*}[dict get $reference $clock] -max $budget [get_ports [dict get $scan_outputs $clock]]
  set_output_delay {*}[dict get $reference $clock] -min 0 [get_ports [dict get $scan_outputs $clock]]
}

# Reset pins
# The delay only marks each pin against its own clock. Every functional path from a reset pin
# ends at its synchronizer, which the reset bounds cover.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$bus 0 [get_ports bus_rst_n]
set_input_delay {*}$csr 0 [get_ports csr_rst_n]
