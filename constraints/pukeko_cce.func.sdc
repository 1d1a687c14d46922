# Pukeko-CCE top, functional mode

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name bus_clk -period 1000 [get_ports bus_clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 33 [get_clocks {core_clk csr_clk}]
set_clock_uncertainty -setup 30 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk bus_clk csr_clk}]

# Test controls
# Held at 0 because scan shift and the clock gates' test enable are off in functional use.
set_case_analysis 0 [get_ports scan_en]
# Held at 0 because every reset then comes from its synchronizer and not from its pin.
set_case_analysis 0 [get_ports test_mode]

source constraints/pukeko_cce.common.sdc
source constraints/pukeko_cce.budgets.sdc
source constraints/pukeko_cce.resets.sdc
source constraints/pukeko_cce.crossings.sdc
