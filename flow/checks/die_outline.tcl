# Die of the top against the outline that the specification states, and the slices inside it in
# two columns

source flow/checks/common.tcl
set tolerance 0.01

set top [load_block $::env(TOP_ODB)]
set slice [load_block $::env(SLICE_ODB)]
set copies [slice_copies $top]

# Outline as the specification states it, "die ... W x H um"
set specification [open doc/specification.rst]
set text [read $specification]
close $specification
if {![regexp -nocase {(?:die|outline)[^.\n]*?([0-9.]+) x ([0-9.]+) um} $text -> stated_width stated_height]} {
  set stated_width ""
}

# Fault: one slice pushed past the east edge of the die
if {$fault} {
  set inst [lindex $copies end]
  set die [$top getDieArea]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$die xMax] - [[$inst getBBox] getDX] / 2}] [[$inst getBBox] yMin]
  puts "fault planted: [$inst getName] moved across the east edge"
}

# Die
set die [$top getDieArea]
set width [microns $top [$die dx]]
set height [microns $top [$die dy]]
set top_rect [[$top getDieAreaPolygon] isRect]
verdict top_rectangle $top_rect "die [expr {$top_rect ? {} : {not }}]rectangular"
if {$stated_width eq ""} {
  verdict top_outline 0 [format "die %.3f x %.3f um, but doc/specification.rst states no outline" $width $height]
} else {
  verdict top_outline [expr {abs($width - $stated_width) <= $tolerance && abs($height - $stated_height) <= $tolerance}] \
    [format "die %.3f x %.3f um, specification %s x %s um" $width $height $stated_width $stated_height]
}

# Slice outline
set slice_rect [[$slice getDieAreaPolygon] isRect]
set slice_die [$slice getDieArea]
set master [[lindex $copies 0] getMaster]
verdict slice_rectangle [expr {$slice_rect && [$master getWidth] == [$slice_die dx] && [$master getHeight] == [$slice_die dy]}] \
  [format "slice %.3f x %.3f um, %s, abstract %.3f x %.3f um" [microns $slice [$slice_die dx]] \
  [microns $slice [$slice_die dy]] [expr {$slice_rect ? "rectangular" : "not rectangular"}] \
  [microns $top [$master getWidth]] [microns $top [$master getHeight]]]

# Every slice inside the die, in two columns of equal height, the east one mirrored
set outside {}
set columns [dict create]
foreach inst $copies {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
  dict lappend columns [$box xMin] "[$inst getName] [$inst getOrient]"
}
verdict slices_inside [expr {[llength $outside] == 0}] [string trim "[llength $copies] slices, [llength $outside] outside the die $outside"]
set layout {}
set orients {}
dict for {x members} $columns {
  lappend layout [format "%d at x %.3f um" [llength $members] [microns $top $x]]
  lappend orients [lsort -unique [lmap member $members {lindex $member 1}]]
}
set sizes [lsort -unique [lmap {x members} $columns {llength $members}]]
verdict slice_columns [expr {[dict size $columns] == 2 && [llength $sizes] == 1 && [llength [lindex $orients 0]] == 1 \
  && [llength [lindex $orients 1]] == 1 && [lindex $orients 0] ne [lindex $orients 1]}] \
  "[join $layout {, }], orientations [join $orients { and }]"
finish
