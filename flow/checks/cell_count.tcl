# Cells as placed over the block: the top's own and every slice copy's

source flow/checks/common.tcl
set planned 208000
set tolerance 0.10

# Fault: a slice database cut short
set slice_path $::env(SLICE_ODB)
if {$fault} {
  set slice_path [file join $::env(CHECKS_OUT) truncated_slice.odb]
  set source [open $::env(SLICE_ODB) rb]
  set copy [open $slice_path wb]
  puts -nonewline $copy [read $source 1000000]
  close $source
  close $copy
  puts "fault planted: slice database cut after 1 MB"
}

set slice [load_block $slice_path]
set top [load_block $::env(TOP_ODB)]
set copies [llength [slice_copies $top]]
set slice_cells [llength [logic_cells $slice]]
set top_cells [llength [logic_cells $top]]
if {$slice_cells == 0 || $top_cells == 0} {
  fail "no cells read ($slice_cells in the slice, $top_cells at the top)"
}

set total [expr {$top_cells + $copies * $slice_cells}]
set difference [expr {$total - $planned}]
puts "top $top_cells cells, slice $slice_cells cells, $copies copies"
verdict cells_placed [expr {abs($difference) <= $tolerance * $planned}] \
  [format "%d cells, %+d (%+.1f%%) against about %d (within %.0f%%)" $total $difference \
  [expr {100.0 * $difference / $planned}] $planned [expr {100 * $tolerance}]]
finish
