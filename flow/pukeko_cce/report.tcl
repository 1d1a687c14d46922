# Timing of the placed top at the slow corner, from placement parasitics

read_db $::env(TOP_BUILD)/4_place.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report $::env(TOP_BUILD)/reports/place_timing.rpt
set block [ord::get_db_block]

# Flops of one unit, found by the instance names that hierarchical synthesis keeps
proc unit_flops {pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $pattern $name] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend pins [get_pins -of_objects [get_cells $name] -filter "name == D"]
    }
  }
  return $pins
}

# Slack per clock
set summary {}
foreach clock {core_clk bus_clk csr_clk} {
  set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $path] == 0} {
    lappend summary [format "%-8s  no constrained path" $clock]
    continue
  }
  set slack [get_property [lindex $path 0] slack]
  set total 0.0
  set failing 0
  foreach endpoint_path [find_timing_paths -path_group $clock -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $endpoint_path slack]}]
    incr failing
  }
  set hold_path [find_timing_paths -path_delay min -path_group $clock -sort_by_slack \
    -group_path_count 1]
  set hold [get_property [lindex $hold_path 0] slack]
  set line "%-8s  WNS %8.1f ps  TNS %10.1f ps  failing endpoints %5d  hold %7.1f ps"
  lappend summary [format $line \
    $clock $slack $total $failing $hold]
}

# Cells and Vt mix, taps and fill left out
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * \
    [ord::dbu_to_microns [$master getHeight]]}]
}
lappend summary [format "cells %d, cell area %.1f um2, SLVT %.1f%%" $cells $area \
  [expr {100.0 * $slvt / $cells}]]

set file [open $report w]
puts $file "Placed top at the slow corner (SS, 0.63 V, 100 C), placement parasitics, ideal clocks\n"
puts $file [join $summary "\n"]
close $file

# Worst paths, whole clocks first, then one unit at a time
foreach clock {core_clk bus_clk csr_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 5 -format end >> $report
}
foreach {unit pattern} {
  "dispatch trunk" u_dispatch_trunk/*
  "merge" u_merge/*
  "bus stages" u_bus_stage/*
  "input stage" u_input_stage/*
  "class table" u_class_table/*
} {
  set file [open $report a]
  puts $file "\nWorst path into the $unit"
  close $file
  report_checks -path_delay max -to [unit_flops $pattern] -fields {slew cap fanout} \
    -digits 1 >> $report
}

# Slice boundary, test controls and chains left out
set functional "name !~ scan* && name != test_mode && name != core_clk"
foreach {kind direction} {"into a slice" input "out of a slice" output} {
  set file [open $report a]
  puts $file "\nWorst path $kind"
  close $file
  set slice_pins [get_pins -of_objects [get_cells g_slice*] \
    -filter "direction == $direction && $functional"]
  if {$direction == "input"} {
    report_checks -path_delay max -to $slice_pins -fields {slew cap fanout} -digits 1 >> $report
  } else {
    report_checks -path_delay max -through $slice_pins -fields {slew cap fanout} -digits 1 \
      >> $report
  }
}

puts [join $summary "\n"]
