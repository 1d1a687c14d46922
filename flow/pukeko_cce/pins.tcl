# Pin placement helpers of the top, shared by the floorplan and the placement stages

# Pins sit on every second track of M5 on the south and north edges and of M4 on the west
# and east edges
set pin_step 2

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# Port names matching a pattern, in bit order
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins in a row along one edge from a start position on that edge; returns the next free
# position
proc place_edge_pins {names edge start} {
  global pin_step
  set layer [expr {$edge in {south north} ? "M5" : "M4"}]
  set track [[[ord::get_db_tech] findLayer $layer] getPitch]
  set offset [dbu 0.012]
  set index [expr {($start - $offset + $track - 1) / $track}]
  set die [[ord::get_db_block] getDieArea]
  set size [expr {$layer == "M5" ? {0.024 0.084} : {0.084 0.024}}]
  foreach name $names {
    set position [expr {$offset + $index * $track}]
    switch $edge {
      south { set location [list [um $position] 0.042] }
      north { set location [list [um $position] [expr {[um [$die yMax]] - 0.042}]] }
      west { set location [list 0.042 [um $position]] }
      east { set location [list [expr {[um [$die xMax]] - 0.042}] [um $position]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index $pin_step
  }
  return [expr {$offset + $index * $track}]
}

proc span {count} {
  global pin_step
  return [expr {$count * $pin_step * [dbu 0.048]}]
}

# Gaps that cross the die from west to east, south to north: the south band, the channels
# between rows of slices, and the north band. Each is a pair of y limits.
proc scan_gaps {} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  set rows [lsort -unique -integer -index 0 $rows]
  set inset [[lindex [$block getRows] 0] getSite]
  set inset [expr {4 * [$inset getHeight]}]
  set low $inset
  set gaps {}
  foreach row $rows {
    lappend gaps [list $low [lindex $row 0]]
    set low [lindex $row 1]
  }
  lappend gaps [list $low [expr {[[$block getDieArea] yMax] - $inset}]]
  return $gaps
}

# Nets from a port through the buffers that placement may have added; the last one reaches
# a slice pin if any does
proc nets_to_slice_pin {port} {
  set nets [list [$port getNet]]
  set path {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net == "NULL" || [lsearch -exact $path $net] >= 0} {
      continue
    }
    lappend path $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return $path
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] || [$other isOutputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return {}
}

# Slice pin that a port reaches, or an empty string
proc slice_pin_of_port {port} {
  set path [nets_to_slice_pin $port]
  if {[llength $path] == 0} {
    return ""
  }
  foreach iterm [[lindex $path end] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
}

proc gap_middle {gaps index} {
  lassign [lindex $gaps $index] low high
  return [expr {($low + $high) / 2}]
}

# Scan ports
# A chain of a slice gets its port beside the slice's own scan pin when the slice sits on
# the port's edge, and otherwise in the gap nearest to that pin, where the chain crosses
# the die. A chain of the top's own flops gets each port in the gap nearest to the height
# given for the port's name in own_chain_y, which is that of the chain's first or last flop,
# or in the south band before the chains are stitched. The west edge of the south band
# starts above the register port.
proc place_scan_ports {own_chain_y register_port_top} {
  set block [ord::get_db_block]
  set gaps [scan_gaps]
  set by_gap [dict create]
  foreach {pattern edge own_column} {{^scan_in} west 0 {^scan_out} east 1} {
    foreach name [ports $pattern] {
      set slice_pin [slice_pin_of_port [$block findBTerm $name]]
      if {$slice_pin != ""} {
        regexp {g_slice\\?\[(\d+)\\?\]} [[$slice_pin getInst] getName] -> index
        set box [$slice_pin getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$index % 2 == $own_column} {
          place_edge_pins [list $name] $edge $y
          continue
        }
      } elseif {[dict exists $own_chain_y $name]} {
        set y [dict get $own_chain_y $name]
      } else {
        set y 0
      }
      set nearest 0
      for {set gap_index 1} {$gap_index < [llength $gaps]} {incr gap_index} {
        if {abs([gap_middle $gaps $gap_index] - $y) < abs([gap_middle $gaps $nearest] - $y)} {
          set nearest $gap_index
        }
      }
      dict lappend by_gap "$edge $nearest" $name
    }
  }
  dict for {key names} $by_gap {
    lassign $key edge gap_index
    lassign [lindex $gaps $gap_index] low high
    if {$gap_index == 0 && $edge == "west"} {
      set low [expr {max($low, $register_port_top)}]
    }
    set start [expr {($low + $high - [span [llength $names]]) / 2}]
    if {$start < $low} {
      utl::error FLW 4 "[llength $names] scan ports do not fit the $edge edge between\
        [um $low] and [um $high] um."
    }
    place_edge_pins $names $edge $start
  }
}
