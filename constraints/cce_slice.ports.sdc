# cce_slice loads, derates and port budgets, read after the clock and case analysis of each mode

set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs carry twice the derate of the standard cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets
# Every slice port meets a register of the spine's row across a short wire. We give each side of the
# boundary 40% of the period and leave the other 20% for uncertainty and for the difference between
# the clock arrivals of the two levels.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core -max $budget [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $budget [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
