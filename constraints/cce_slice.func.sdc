# cce_slice, functional mode

create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# Held at 0 because scan shift and the clock gates' test enable are off in functional use.
set_case_analysis 0 [get_ports scan_en]
# Held at 0 because the reset bypass of test mode is off in functional use.
set_case_analysis 0 [get_ports test_mode]

# Inputs from a BUFx4, as sign-off wants a driving cell. The flow closes the slice from 0 to
# 240 ps of input slew (constraints/cce_slice.inputs.sdc), which holds this drive.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/cce_slice.ports.sdc
