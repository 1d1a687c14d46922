# Starting utilization of the slice: cells and SRAMs of its floorplan over the core

source flow/checks/common.tcl
set target 53.0
set tolerance 1.0

set block [load_block $::env(SLICE_FLOORPLAN_ODB)]

# Fault: a floorplan that has lost a fifth of its cells
if {$fault} {
  set cells [logic_cells $block]
  foreach inst [lrange $cells 0 [expr {[llength $cells] / 5}]] {
    odb::dbInst_destroy $inst
  }
  puts "fault planted: [expr {[llength $cells] / 5 + 1}] cells removed"
}

set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area <= 0 || $cell_area <= 0 || $macro_area <= 0} {
  fail "slice floorplan has core $core_area um2, cells $cell_area um2, SRAMs $macro_area um2"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um (%.1f um2)" $cell_area $macro_area \
  [microns $block [$core dx]] [microns $block [$core dy]] $core_area]
verdict slice_utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.2f%%, target %.0f%% within %.0f point" $utilization $target $tolerance]
finish
