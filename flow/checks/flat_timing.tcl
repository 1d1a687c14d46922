# Flat timing across both levels in one mode at one corner: setup at the slow corner, hold at the
# fast one

set leave_out_spef [expr {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""}]
source flow/checks/flat_read.tcl
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]

# Parasitics on every loaded net. A driver whose net has no load has no wire, so it is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} $annotation \
    -> unannotated_count unannotated partial_count partial]} {
  fail "cannot read report_parasitic_annotation"
}
set missing {}
if {$unannotated_count > 5000} {
  fail "parasitics: $unannotated_count drivers without parasitics"
} else {
  foreach name [split [string trim $unannotated] "\n"] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "cannot find the unannotated driver $name"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -filter "direction == output" [get_full_name $net]]] > 0} {
      lappend missing $name
    }
  }
}
set partly [lmap {line name} [regexp -all -inline -line {^ (\S+)$} $partial] {set name}]
verdict parasitics [expr {[llength $missing] == 0 && $partial_count == 0}] \
  [string trim "[llength $missing] loaded nets without parasitics[expr {[llength $missing] ? " [lrange $missing 0 2]" : ""}], $partial_count drivers partly annotated [lrange $partly 0 2]"]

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
