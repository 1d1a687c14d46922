# Pukeko-CCE top for writing its timing views: the functional mode without input drivers
# write_timing_model would count the driving cell of each clock port into every arc of the view,
# and pukeko_cce.common.sdc sets one on every input, so this file repeats the rest of it.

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

set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan chain map, as in pukeko_cce.common.sdc
set chains [llength [get_ports scan_in]]
set scan_inputs [dict create core_clk {} bus_clk {} csr_clk {}]
set scan_outputs [dict create core_clk {} bus_clk {} csr_clk {}]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $chains - 1} {
    set clock csr_clk
  } elseif {$chain >= $chains - 4} {
    set clock bus_clk
  } else {
    set clock core_clk
  }
  dict lappend scan_inputs $clock "scan_in\[$chain\]"
  dict lappend scan_outputs $clock "scan_out\[$chain\]"
}

# Clock references
source /opt/signoff/sdc.tcl
set reference [dict create]
foreach clock {core_clk bus_clk csr_clk} {
  dict set reference $clock [at_mean_arrival $clock]
}

source constraints/pukeko_cce.budgets.sdc
source constraints/pukeko_cce.resets.sdc
source constraints/pukeko_cce.crossings.sdc
