# Clock arrival on both sides of each slice boundary, as the midpoint of early and late arrival.
# Clock, reset and test pins reach most registers of the slice, so only the data ports count.

proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2}]
}

proc spread {pins} {
  if {[llength $pins] == 0} {
    return {0 0 0 0}
  }
  set times [lmap pin $pins {arrival $pin}]
  set total 0.0
  foreach time $times {
    set total [expr {$total + $time}]
  }
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [expr {$total / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

proc inside {name prefix} {
  return [string equal -length [string length $prefix] $prefix $name]
}

# Clock pins of the core_clk registers, by register
set clock_pins [dict create]
foreach pin [all_registers -clock_pins -clock core_clk] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

set boundary_differences {}
set slice_pin_arrivals {}
puts [format "%-20s %22s %22s %28s %12s %10s" slice "top port-side (ps)" "slice port-side (ps)" \
  "slice registers min/mean/max" "clock pin" difference]
foreach slice $slices {
  set prefix "[get_full_name $slice]/"
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $slice] {
    set port [string range [get_full_name $pin] [string length $prefix] end]
    if {[regexp {^(core_clk|core_rst_n|scan_en|test_mode|scan_in|scan_out)} $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }

  # Registers that launch into the slice or capture from it, on each side
  set top_side {}
  set slice_side {}
  set cells [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
    [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $clock_pins $name] && ![inside $name $prefix]} {
      lappend top_side [dict get $clock_pins $name]
    }
  }
  set cells [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $outputs -flat -startpoints_only -only_cells]]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $clock_pins $name] && [inside $name $prefix]} {
      lappend slice_side [dict get $clock_pins $name]
    }
  }
  set internal [dict values [dict filter $clock_pins script {name pin} {inside $name $prefix}]]
  if {[llength $top_side] == 0 || [llength $slice_side] == 0 || [llength $internal] == 0} {
    fail "[get_full_name $slice]: [llength $top_side] top port-side, [llength $slice_side] slice port-side and [llength $internal] slice registers on core_clk"
  }

  # First cells inside the slice on its clock pin
  set pin_loads {}
  foreach pin [get_pins -of_objects [get_nets "${prefix}core_clk"]] {
    if {[inside [get_full_name $pin] $prefix] && [get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend pin_loads $pin
    }
  }
  if {[llength $pin_loads] == 0} {
    fail "[get_full_name $slice]: no cell on the slice's core_clk pin"
  }

  lassign [spread $top_side] top_count top_min top_mean top_max
  lassign [spread $slice_side] side_count side_min side_mean side_max
  lassign [spread $internal] count internal_min internal_mean internal_max
  lassign [spread $pin_loads] - - pin_mean
  set difference [expr {$internal_mean - $top_mean}]
  lappend boundary_differences [get_full_name $slice] $difference
  lappend slice_pin_arrivals $pin_mean
  puts [format "%-20s %5d at %7.1f (%4.1f) %5d at %7.1f (%4.1f) %6d: %6.1f %6.1f %6.1f %12.1f %+10.1f" \
    [get_full_name $slice] $top_count $top_mean [expr {$top_max - $top_min}] $side_count $side_mean \
    [expr {$side_max - $side_min}] $count $internal_min $internal_mean $internal_max $pin_mean $difference]
}
set pin_spread [expr {[tcl::mathfunc::max {*}$slice_pin_arrivals] - [tcl::mathfunc::min {*}$slice_pin_arrivals]}]
puts [format "slice clock pins: %.1f to %.1f ps, spread %.1f ps" [tcl::mathfunc::min {*}$slice_pin_arrivals] \
  [tcl::mathfunc::max {*}$slice_pin_arrivals] $pin_spread]
