# Setup repair of the routed ECO slice by threshold voltage alone. An SLVT twin has the same
# outline and pins, so the swap needs no placement or routing, and the parasitics stay valid.

source flow/cce_slice/backend_settings.tcl
set_thread_count $thread_count
source flow/common/corners.tcl
read_db build/cce_slice_eco/7_route.odb
source $platform_dir/setRC.tcl
set eco_build build/cce_slice_eco

foreach corner {slow fast} {
  read_spef -corner $corner $eco_build/7_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/cce_slice.flow.sdc
source flow/cce_slice/flow_timing.tcl
set_propagated_clock [all_clocks]

# Swaps on the paths under the margin, a round at a time, until the slow corner has it. The
# worst slack comes in seconds and find_timing_paths takes the library's unit (ps).
set margin 5e-12
set margin_ui [sta::time_sta_ui $margin]
set db [ord::get_db]
set swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set slow [sta::find_scene slow]
  set worst [sta::worst_slack_scene $slow max]
  puts [format "timing: round %d, slow setup %.1f ps" $round [expr {1e12 * $worst}]]
  if {$worst >= $margin} {
    break
  }
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin_ui] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        dict set candidates [sta::sta_to_db_inst [$pin instance]] 1
      }
    }
  }
  set round_swaps 0
  foreach inst [dict keys $candidates] {
    set master [$inst getMaster]
    if {![regexp {^(.*)_([LR])$} [$master getName] -> base vt] || [$inst isDoNotTouch]} {
      continue
    }
    if {[regexp {^(SDF|DFF|ICG|BUFx12f|BUFx16f|BUFx24)} $base] || [string match clkbuf* [$inst getName]]} {
      continue
    }
    set twin [$db findMaster ${base}_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
      continue
    }
    $inst swapMaster $twin
    incr round_swaps
  }
  incr swapped $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "timing: %s setup %.1f ps, hold %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts "timing: $swapped cells swapped to SLVT"

write_db $eco_build/7_timing.odb
