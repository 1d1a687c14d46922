# Cells that the ECO touched: every standard cell or macro of the ECO slice's final database
# that is new, resized, moved or gone against the base slice's. Fill, decap and tap cells are
# counted apart, since the fill is placed again around every changed cell.

proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc is_fill {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} $master]
}

set base [read_block $::env(BASE_ODB)]
set eco [read_block $::env(ECO_ODB)]
set dbu [$eco getDbUnitsPerMicron]

proc microns {location} {
  upvar dbu dbu
  return [format "%.3f,%.3f" [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

foreach inst [$base getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set rows {}
set fill_changed 0
foreach inst [$eco getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set location [$inst getLocation]
  if {![info exists before($name)]} {
    set change added
    set was "-"
  } else {
    lassign $before($name) old_master old_location old_orient
    unset before($name)
    if {$old_master ne $master} {
      set change resized
      set was $old_master
    } elseif {$old_location ne $location || $old_orient ne [$inst getOrient]} {
      set change moved
      set was [microns $old_location]
    } else {
      continue
    }
  }
  if {[is_fill $master]} {
    incr fill_changed
    continue
  }
  lappend rows [list $change $name $master $was \
    [microns $location]]
}
foreach name [array names before] {
  set master [lindex $before($name) 0]
  if {[is_fill $master]} {
    incr fill_changed
    continue
  }
  lappend rows [list removed $name $master - -]
}

set out [open $::env(CELLS_OUT) w]
puts $out "# Cells of $::env(ECO_ODB) that differ from $::env(BASE_ODB), written by flow/cce_slice_eco/cells.tcl"
puts $out "# change instance cell was location_um"
set counts [dict create added 0 resized 0 moved 0 removed 0]
foreach row [lsort -index 1 $rows] {
  puts $out [join $row " "]
  dict incr counts [lindex $row 0]
}
dict for {change count} $counts {
  puts $out "# $change $count"
}
puts $out "# fill, decap and tap cells placed, moved or taken out $fill_changed"
close $out
puts "eco cells: [dict get $counts added] added, [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts removed] removed; $fill_changed fill cells"
