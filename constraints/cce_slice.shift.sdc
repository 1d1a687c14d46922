# cce_slice, scan shift mode

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# Held at 1 because every flop takes its scan input and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]
# Held at 1 as at the top, where test mode takes every reset from its pin.
set_case_analysis 1 [get_ports test_mode]

# Inputs from a BUFx4, as sign-off wants a driving cell. The flow closes the slice from 0 to
# 240 ps of input slew (constraints/cce_slice.inputs.sdc), which holds this drive.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/cce_slice.ports.sdc
