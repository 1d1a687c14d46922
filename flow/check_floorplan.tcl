# Holds the slice's floorplan, placement and flow settings to the floorplan and scan targets of
# the specification. FLOORPLAN_FAULT plants one known fault first, to show that its check fails.

source flow/cce_slice/settings.tcl

# Targets
set target_utilization 0.53
set target_min_halo 2.0
set target_chain_count 16
set target_chain_max 400
set target_top_layer M6
set edge_tolerance 0.1

# A miss listed in signoff/pending under the key check-floorplan, as "ITEM FIGURE cause", is
# reported as pending (PEND) while the item fails with exactly that figure, the first word of its
# detail. A listed item that passes, fails with another figure, or does not exist, fails.
set pending_file signoff/pending
if {![file exists $pending_file]} {
  error "no $pending_file"
}
set pending_rows {}
set rows [open $pending_file]
foreach line [split [read $rows] \n] {
  if {[regexp {^check-floorplan\s+(\S+)\s+(\S+)} $line -> item figure]} {
    dict set pending_rows $item $figure
  }
}
close $rows

set results {}
proc check {name passed detail} {
  global results pending_rows
  set state [expr {$passed ? "PASS" : "FAIL"}]
  if {[dict exists $pending_rows $name]} {
    set listed [dict get $pending_rows $name]
    dict unset pending_rows $name
    if {$passed} {
      set detail "$detail; listed as pending with $listed: remove the row"
      set state FAIL
    } elseif {[lindex [split $detail] 0] eq $listed} {
      set detail "$detail; listed as pending"
      set state PEND
    } else {
      set detail "$detail; listed as pending with $listed"
    }
  }
  lappend results [list $name $state]
  puts [format "%-4s %-26s %s" $state $name $detail]
}

proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc layer_number {name} {
  regexp {^M(\d+)$} $name -> number
  return $number
}

set floorplan [load_block build/cce_slice/2_floorplan.odb]
set placed [load_block build/cce_slice/placed.odb]

# Faults that the checks must catch
set fault [expr {[info exists ::env(FLOORPLAN_FAULT)] ? $::env(FLOORPLAN_FAULT) : ""}]
switch $fault {
  "" {}
  utilization {
    set extra_area 900.0
  }
  orientation {
    foreach inst [macros $placed] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation 0 0
        $inst setPlacementStatus FIRM
      }
    }
  }
  pin_side {
    set port [$placed findBTerm upd_valid]
    set pin [lindex [$port getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set shape [list [$box getTechLayer] 0 [$box yMin] [expr {[$box xMax] - [$box xMin]}] [$box yMax]]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin {*}$shape
    $pin setPlacementStatus PLACED
  }
  keepout {
    foreach inst [$placed getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set dbu [$placed getDbUnitsPerMicron]
        $inst setLocation [expr {round(17.0 * $dbu)}] [expr {round(10.26 * $dbu)}]
        break
      }
    }
  }
  chain_break {
    set net [[$placed findBTerm "scan_in\[5\]"] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
  }
  chain_length {
    set scan_chain_max 420
  }
  layer {
    set max_routing_layer M7
  }
  pending {
    dict set pending_rows layers_setting signals
  }
  default {
    error "unknown FLOORPLAN_FAULT $fault"
  }
}
if {$fault ne ""} {
  puts "fault planted: $fault"
}

# Starting utilization: cells and SRAMs of the floorplan over the core
set core [$floorplan getCoreArea]
set core_area [expr {[microns $floorplan [$core dx]] * [microns $floorplan [$core dy]]}]
set used [expr {[info exists extra_area] ? $extra_area : 0.0}]
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns $floorplan [$master getWidth]] * [microns $floorplan [$master getHeight]]}]
}
set measured [expr {$used / $core_area}]
check utilization_start [expr {abs($measured - $target_utilization) <= 0.005}] \
  [format "%.2f%% of a %.1f um2 core" [expr {100 * $measured}] $core_area]

# Keep-outs: no standard cell within the halo of an SRAM
set halo_dbu [expr {round($macro_halo * [$placed getDbUnitsPerMicron])}]
set zones {}
foreach macro [macros $placed] {
  set box [$macro getBBox]
  lappend zones [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}] [$macro getName]]
}
set intruders {}
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  set x0 [$cell xMin]
  set y0 [$cell yMin]
  set x1 [$cell xMax]
  set y1 [$cell yMax]
  foreach zone $zones {
    lassign $zone zone_x0 zone_y0 zone_x1 zone_y1 name
    if {$x1 > $zone_x0 && $x0 < $zone_x1 && $y1 > $zone_y0 && $y0 < $zone_y1} {
      lappend intruders "[$inst getName] by $name"
    }
  }
}
check halo_setting [expr {$macro_halo >= $target_min_halo}] "setting $macro_halo um, at least $target_min_halo"
check halo_clear [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a keep-out [lrange $intruders 0 2]"

# SRAMs: record SRAM flush with the west and south edges, pins facing east; rings on the north
# edge in face-to-face pairs, pins facing each other across a channel
set die [$placed getDieArea]
set tolerance [expr {round($edge_tolerance * [$placed getDbUnitsPerMicron])}]
set rings {}
set problems {}
foreach macro [macros $placed] {
  set box [$macro getBBox]
  switch [[$macro getMaster] getName] {
    fakeram_256x128 {
      if {[$macro getOrient] ne "MY"} {
        lappend problems "record SRAM is [$macro getOrient], not MY"
      }
      if {[$box xMin] - [$die xMin] > $tolerance || [$box yMin] - [$die yMin] > $tolerance} {
        lappend problems "record SRAM is not in the south-west corner"
      }
    }
    fakeregfile_128x64 {
      lappend rings [list [$box xMin] [$macro getOrient] [$box xMax]]
      if {[$die yMax] - [$box yMax] > $tolerance} {
        lappend problems "[$macro getName] is not on the north edge"
      }
    }
    default {
      lappend problems "unexpected macro [$macro getName]"
    }
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$macro getName] is not fixed"
  }
}
set rings [lsort -integer -index 0 $rings]
if {[lmap ring $rings {lindex $ring 1}] ne {MY R0 MY R0}} {
  lappend problems "rings are [lmap ring $rings {lindex $ring 1}], not MY R0 MY R0"
} else {
  foreach {west east} $rings {
    set channel [microns $placed [expr {[lindex $east 0] - [lindex $west 2]}]]
    if {$channel < 2 * $macro_halo} {
      lappend problems [format "pin channel of %.2f um" $channel]
    }
  }
}
check macro_placement [expr {[llength $problems] == 0}] [join [concat [llength [macros $placed]] SRAMs $problems]]

# Pins: scan pins on the west edge, supply pins on M6, every other pin on the east edge
set misplaced {}
set counts {east 0 west 0 supply 0}
foreach port [$placed getBTerms] {
  set name [$port getName]
  set supply [expr {[$port getSigType] in {POWER GROUND}}]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_pin_layer} {
          lappend misplaced "$name on $layer"
        }
        dict incr counts supply
      } elseif {[string match scan_in* $name] || [string match scan_out* $name]} {
        if {[$box xMin] != [$die xMin]} {
          lappend misplaced "$name off the west edge"
        }
        dict incr counts west
      } else {
        if {[$box xMax] != [$die xMax]} {
          lappend misplaced "$name off the east edge"
        }
        dict incr counts east
      }
    }
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] "[dict get $counts east] east, [dict get $counts west] west, [dict get $counts supply] supply shapes [lrange $misplaced 0 4]"

# Scan chains, followed from each scan_in port through SI and QN to its scan_out port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set source "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set inst [$pin getInst]
        set source [$inst findITerm CLK]
        if {$source == "NULL"} {
          set source [$inst findITerm A]
        }
      }
    }
    if {$source == "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

set flops 0
set plain {}
foreach inst [$placed getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}

# Loads of a net, followed through the buffers and inverters that repair may have added
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] != "NULL"} {
          lappend loads {*}[chain_loads [$pin getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach port [$net getBTerms] {
    lappend loads $port
  }
  return $loads
}

set chains {}
set problems {}
set stitched 0
for {set index 0} {[$placed findBTerm "scan_in\[$index\]"] != "NULL"} {incr index} {
  set net [[$placed findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  while {1} {
    set next "NULL"
    set loads [chain_loads $net]
    foreach load $loads {
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next == "NULL" || $length > $flops} {
      break
    }
    incr length
    dict set clocks [clock_root [$next findITerm CLK]] 1
    set net [[$next findITerm QN] getNet]
  }
  set ending 0
  foreach load $loads {
    if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$index\]"} {
      set ending 1
    }
  }
  if {!$ending} {
    lappend problems "chain $index does not end on scan_out\[$index\]"
  }
  if {[dict size $clocks] != 1} {
    lappend problems "chain $index has clocks [dict keys $clocks]"
  }
  lappend chains $length
  incr stitched $length
}
set longest [tcl::mathfunc::max 0 {*}$chains]
check chain_settings [expr {$scan_chain_count == $target_chain_count && $scan_chain_max <= $target_chain_max}] \
  "settings $scan_chain_count chains of at most $scan_chain_max, target $target_chain_count of at most $target_chain_max"
check chain_count [expr {[llength $chains] == $target_chain_count}] "[llength $chains] chains"
check chain_length [expr {$longest <= $target_chain_max && $longest <= $scan_chain_max}] "longest $longest flops"
check chain_coverage [expr {$stitched == $flops && [llength $plain] == 0}] \
  "$stitched of $flops scan flops on chains, [llength $plain] flops without scan [lrange $plain 0 2]"
check chain_ends_clocks [expr {[llength $problems] == 0}] [join [concat "each chain on one clock and its own ports" $problems]]

# Routing layers: settings and every pin and supply shape within M1 to M6
set top [layer_number $target_top_layer]
set high {}
foreach port [$placed getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > $top} {
        lappend high [$port getName]
      }
    }
  }
}
foreach net [$placed getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer != "NULL" && [regexp {^M\d+$} [$layer getName]] && [layer_number [$layer getName]] > $top} {
        lappend high [$net getName]
      }
    }
  }
}
check layers_setting [expr {[layer_number $min_routing_layer] >= 1 && [layer_number $max_routing_layer] <= $top}] \
  "signals $min_routing_layer to $max_routing_layer, limit M1 to $target_top_layer"
check layers_used [expr {[llength $high] == 0}] "[llength [lsort -unique $high]] pins or nets above $target_top_layer"

foreach item [dict keys $pending_rows] {
  check $item 0 "no such item, but listed as pending"
}
set failed [llength [lsearch -all -index 1 $results FAIL]]
set pending [llength [lsearch -all -index 1 $results PEND]]
puts "[expr {[llength $results] - $failed - $pending}] passed, $pending pending, $failed failed"
if {$failed > 0} {
  exit 1
}
