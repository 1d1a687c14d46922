# Plain channels between the slices of each column of the top

source flow/checks/common.tcl
set limit 12.0

set block [load_block $::env(TOP_ODB)]
set copies [slice_copies $block]

# Fault: the south slice of a column moved 5 um south
if {$fault} {
  set inst [lindex $copies 0]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - 5 * $dbu}]
  puts "fault planted: [$inst getName] moved 5 um south"
}

# Columns by the west edge of each slice
set columns [dict create]
foreach inst $copies {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
if {[dict size $columns] != 2} {
  fail "slices stand in [dict size $columns] columns, not 2"
}

set widest 0.0
set crowded {}
dict for {x members} $columns {
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $members]
  set widths {}
  foreach lower [lrange $members 0 end-1] upper [lrange $members 1 end] {
    set south [$lower getBBox]
    set north [$upper getBBox]
    set width [microns $block [expr {[$north yMin] - [$south yMax]}]]
    lappend widths [format %.3f $width]
    set widest [expr {max($widest, $width)}]

    # A plain channel holds no cell
    foreach inst [$block getInsts] {
      if {$inst eq $lower || $inst eq $upper || [$inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] > [$south xMin] && [$box xMin] < [$south xMax] && [$box yMax] > [$south yMax] && [$box yMin] < [$north yMin]} {
        lappend crowded [$inst getName]
      }
    }
  }
  puts [format "column at x %.3f um: %d slices, channels %s um" [microns $block $x] [llength $members] $widths]
}
verdict channel_cells [expr {[llength $crowded] == 0}] [string trim "[llength $crowded] cells in the channels [lrange $crowded 0 2]"]
verdict channel_width [expr {$widest <= $limit && $widest > 0}] [format "widest %.3f um, limit %.0f um" $widest $limit]
finish
