# cce_slice, functional mode

create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# Held at 0 because scan shift and the clock gates' test enable are off in functional use.
set_case_analysis 0 [get_ports scan_en]
# Held at 0 because the reset bypass of test mode is off in functional use.
set_case_analysis 0 [get_ports test_mode]

source constraints/cce_slice.inputs.sdc

source constraints/cce_slice.ports.sdc
