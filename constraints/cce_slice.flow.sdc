# cce_slice for the implementation flow: functional clock, test controls free

create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en and test_mode get no case analysis here, so the scan paths stay timed and get their hold
# repair. Sign-off holds them in each mode.

source constraints/cce_slice.inputs.sdc

source constraints/cce_slice.ports.sdc
