# Placed slice timing at the slow corner on placement parasitics, with the recurrence's own paths

source flow/cce_slice/settings.tcl
set_thread_count $thread_count
source flow/common/asap7.tcl
read_db build/cce_slice/placed.odb
source $platform_dir/setRC.tcl
read_sdc constraints/cce_slice.flow.sdc
estimate_parasitics -placement

set report build/cce_slice/reports/place_timing.rpt
set block [ord::get_db_block]

# Figures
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
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set area [expr {$area / $dbu / $dbu}]

set out [open $report w]
puts $out [format "wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $out [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $out [format "hold_ideal_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $out "standard_cells $cells"
puts $out [format "standard_cell_area_um2 %.1f" $area]
puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $out

# Worst ten endpoints and the worst path in full
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report

# Recurrence: paths that end on a register of u_recurrence. A register named *_iN is loaded at
# the end of cycle I(N-1), and the rest (forwarding register, write-back, update) at the end
# of I4, so the worst slack of each cycle's logic shows which stage is long.
set loop_pins {}
set stages {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_recurrence/* $name] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins $name/D]
  lappend loop_pins $pin
  set cycle 4
  if {[regexp {_i(\d)(\[\d+\])?\$} [string map {\\ ""} [file tail $name]] -> loaded]} {
    set cycle [expr {$loaded - 1}]
  }
  dict lappend stages $cycle [get_property $pin slack_max]
  dict lappend registers $cycle $name
}
if {$loop_pins eq ""} {
  error "report: no registers under u_recurrence"
}

set loop_report build/cce_slice/reports/recurrence_timing.rpt
set out [open $loop_report w]
puts $out [format "%-8s %9s %14s %8s" cycle registers worst_slack_ps failing]
foreach cycle [lsort -integer [dict keys $stages]] {
  set slacks [dict get $stages $cycle]
  set failing [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]]
  puts $out [format "I%-7d %9d %14.1f %8d" $cycle [llength $slacks] [tcl::mathfunc::min {*}$slacks] $failing]
}
close $out
report_checks -path_delay max -to $loop_pins -group_path_count 10 -endpoint_path_count 1 -format end >> $loop_report
report_checks -path_delay max -to $loop_pins -fields {fanout cap slew} -digits 1 >> $loop_report

# The loop's closing step: from the forwarding register through the record multiplexer and the
# match into the I2 registers
set forward_pins [lmap name [dict get $registers 4] {get_pins $name/CLK}]
set match_pins [lmap name [dict get $registers 1] {get_pins $name/D}]
report_checks -path_delay max -from $forward_pins -to $match_pins -fields {fanout cap slew} -digits 1 >> $loop_report

report_tns
report_wns
