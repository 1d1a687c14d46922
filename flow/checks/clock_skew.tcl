# Clock arrival across the levels in the functional mode at the slow corner: top port-side
# registers against each slice copy's registers

source flow/checks/flat_read.tcl
set period [get_property [get_clocks core_clk] period]
set limit [expr {0.05 * $period}]

# Fault: the first clock cells of the last slice copy ten times slower
if {$fault} {
  set slice [lindex $slices end]
  set prefix "[get_full_name $slice]/"
  foreach pin [get_pins -of_objects [get_nets "${prefix}core_clk"]] {
    if {[string first $prefix [get_full_name $pin]] == 0 && [get_property $pin direction] eq "input" &&
        ![get_property $pin is_hierarchical]} {
      set_timing_derate -early -cell_delay 10 [get_cells -of_objects $pin]
      set_timing_derate -late -cell_delay 10 [get_cells -of_objects $pin]
    }
  }
  puts "fault planted: the clock cells at [get_full_name $slice]/core_clk derated ten times"
}

source flow/checks/boundary_clock.tcl
foreach {name difference} $boundary_differences {
  verdict "clock skew $name" [expr {abs($difference) <= $limit}] \
    [format "slice registers %+.1f ps from the top's port-side registers, limit %.1f ps (5%% of %.0f ps)" $difference $limit $period]
}
finish
