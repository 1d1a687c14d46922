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
source constraints/pukeko_cce.crossings.sdc
