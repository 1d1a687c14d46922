# Flat timing across both levels in one mode at one corner: setup at the slow corner, hold at the
# fast one

set leave_out_spef [expr {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""}]
source flow/checks/flat_read.tcl
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]

# Slack
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
if {![string is double -strict $worst] || $worst > 1e20} {
  fail "no $check path timed"
}
verdict "$mode $check $corner" [expr {$worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $worst $total]

# Worst paths across the slice boundary
if {$level eq "pukeko_cce"} {
  set boundary [get_pins -of_objects $slices]
} else {
  set boundary [get_ports *]
}
set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 5 -endpoint_path_count 1]
puts "worst $check paths across the slice boundary:"
foreach path $paths {
  puts [format "  %8.1f ps  %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
if {[llength $paths] == 0} {
  fail "no $check path crosses the slice boundary"
}

if {$level eq "pukeko_cce" && $mode eq "func"} {
  source flow/checks/boundary_clock.tcl
}
finish
