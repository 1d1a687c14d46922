# Input slew limits of a slice view
# write_timing_model gives the pins no max_transition, so the top's repair and sign-off would leave
# the nets into the slice unbounded. Each input pin gets the input slew that the slice's own
# constraints close it at (constraints/cce_slice.inputs.sdc), the clock pin its own value.
proc add_input_limits {path} {
  source constraints/cce_slice.inputs.sdc
  set source [open $path r]
  set lines [split [read $source] \n]
  close $source

  set result {}
  set pin ""
  set added 0
  foreach line $lines {
    lappend result $line
    if {[regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
    }
    if {[regexp {^(\s*)direction : input;} $line -> indent]} {
      set limit [expr {$pin eq "core_clk" ? $slice_clock_slew : $slice_input_slew}]
      lappend result "${indent}max_transition : $limit;"
      incr added
    }
  }
  if {$added == 0} {
    error "add_input_limits: no input pin in $path"
  }

  set target [open $path w]
  puts -nonewline $target [join $result \n]
  close $target
  puts "add_input_limits: max_transition on $added input pins and buses of $path"
}
