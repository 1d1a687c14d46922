# Cells as placed over the block: the top's own and every slice copy's

source flow/checks/common.tcl
# Planned size at RTL freeze in the specification (Planned size): about 356,000 cells at six slices
set planned 356000
set tolerance 0.10

set slice [load_block $::env(SLICE_ODB)]
set top [load_block $::env(TOP_ODB)]
set copies [llength [slice_copies $top]]

# Fault: the first plan's eight slices counted in place of the six that are placed
if {$fault} {
  set copies 8
  puts "fault planted: eight slice copies counted"
}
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
