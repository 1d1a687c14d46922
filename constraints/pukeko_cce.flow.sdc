# Pukeko-CCE top for the implementation flow: functional clocks, test controls free

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name bus_clk -period 1000 [get_ports bus_clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 33 [get_clocks {core_clk csr_clk}]
set_clock_uncertainty -setup 30 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk bus_clk csr_clk}]

source constraints/pukeko_cce.common.sdc
source constraints/pukeko_cce.budgets.sdc

# Test controls
# scan_en and test_mode get no case analysis here, so the scan paths keep their checks and get
# their hold repair. Both change only between tests, so we bound their paths into every domain by
# the 6 ns that shift leaves after the tester's budget, and leave their hold unchecked.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}[dict get $reference core_clk] 0 $test_controls
set_max_delay 6000 -from $test_controls
set_false_path -hold -from $test_controls

source constraints/pukeko_cce.resets.sdc

# The shift mode times each reset pin against its clock, since the tester drives it in step with
# the shift clock, while the functional mode drops the pin's hold check at its synchronizer. The
# flow restores that hold check so that repair pads the pin's path to the synchronizer's first
# stage: without it the routed top (top-15) missed hold there by 136 ps in shift mode.
foreach reset_port {core_rst_n bus_rst_n csr_rst_n} {
  unset_path_exceptions -hold -from [get_ports $reset_port]
}
source constraints/pukeko_cce.crossings.sdc

# Margins of the flow, from the first routed top (top-15)
# The shift mode times the chain inputs and the reset pins against a reference register of its own
# choosing, which sat up to 15 ps earlier than the one these constraints choose, and the routed
# wires took another 30 ps from the hold slack at the chains' first flops. Here those pins arrive
# 30 ps early at their minimum, so that hold repair pads them for either mode. Their maximum
# delays stay as above.
foreach {clock resets} {core_clk core_rst_n bus_clk bus_rst_n csr_clk csr_rst_n} {
  set_input_delay {*}[dict get $reference $clock] -min -30 \
    [get_ports [concat [dict get $scan_inputs $clock] $resets]]
}
# The register port's held request reaches the read-hold registers through the class table's read
# multiplexer, which lost 54 ps from global route to the extracted route on top-16 and at least
# 86 ps on top-17, whose flow bound of 940 ps left it 15.7 ps over the crossing's 1 ns. The flow
# bounds it 140 ps tighter than the crossing.
set_max_delay 860 -ignore_clock_latency -from $held_request -to [get_clocks core_clk]
