# Slew repair of the routed top by threshold voltage alone
#
# The ECO repairs on the routed parasitics and then routes the nets that it changed again, so a
# pin can end a few ps over the limit on the final wires (top-21e: one chain repeater input at
# 321.5 ps). Drivers of pins within 5% of the limit are swapped to their SLVT twins,
# which have the same outline and pins, so no cell moves, no wire changes and the parasitics
# stay valid.

source flow/pukeko_cce/backend.tcl
read_db $top_build/7_eco.odb
source $platform_dir/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $top_build/7_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Kit limit, in ps. The bound set here reaches the slice's input pins too, which keep the tighter
# limit of their view, and their drivers are swapped like any other.
set slew_limit 320
set swap_limit [expr {0.95 * $slew_limit}]
puts "swap: [sta::max_slew_violation_count] pins over $slew_limit ps before the swaps"
set_max_transition $swap_limit [current_design]

# Rounds of swaps
set db [ord::get_db]
set block [ord::get_db_block]
set swapped {}
set left {}
for {set round 1} {$round <= 4} {incr round} {
  set count [sta::max_slew_violation_count]
  puts "swap: round $round, $count pins over $swap_limit ps"
  if {$count == 0} {
    break
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  if {[llength $pins] != $count} {
    error "swap: read [llength $pins] of $count pins over the limit from the report"
  }
  set round_swaps 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      set master [$inst getMaster]
      if {![regexp {^(.*)_([LR])$} [$master getName] -> base vt]} {
        lappend left "$name ([$master getName] has no faster twin)"
        continue
      }
      if {[regexp {^(SDF|DFF|ICG)} $base] || [string match clkbuf* [$inst getName]]} {
        lappend left "$name ([$inst getName] is a register or in a clock tree)"
        continue
      }
      set twin [$db findMaster ${base}_SL]
      if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
        continue
      }
      $inst swapMaster $twin
      lappend swapped "[$inst getName] [$master getName] -> ${base}_SL for $name"
      incr round_swaps
    }
  }
  if {$round_swaps == 0} {
    break
  }
}
foreach line $swapped {
  puts "swap: $line"
}
foreach line [lsort -unique $left] {
  puts "swap: left $line"
}

# Result against the kit's limit
# A design bound far above the kit's leaves the standard cells' and the slice's own limits in force.
set_max_transition 100000 [current_design]
puts "swap: [llength $swapped] cells swapped to SLVT, [sta::max_slew_violation_count] pins over $slew_limit ps after the swaps"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "swap: %s setup %.1f ps, hold %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

write_db $top_build/7_swap.odb
