# SLVT share of the placed cells at each level and over the block, each slice copy counted

source flow/checks/common.tcl
set limit 35.0

set slice [load_block $::env(SLICE_ODB)]
set top [load_block $::env(TOP_ODB)]
set copies [llength [slice_copies $top]]

# Fault: every LVT inverter and buffer of the slice swapped to its SLVT twin
if {$fault} {
  set swapped 0
  foreach inst [logic_cells $slice] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF|NAND2|NOR2|AND2|OR2|XOR2|XNOR2|AO|OA)\w*_L$} $name]} {
      set twin [[$slice getDataBase] findMaster [string range $name 0 end-1]SL]
      if {$twin != "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
  puts "fault planted: $swapped slice cells swapped from LVT to SLVT"
}

proc share {block} {
  set cells [logic_cells $block]
  set slvt 0
  foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [list [llength $cells] $slvt]
}

lassign [share $slice] slice_cells slice_slvt
lassign [share $top] top_cells top_slvt
if {$slice_cells == 0 || $top_cells == 0} {
  fail "no cells read ($slice_cells in the slice, $top_cells at the top)"
}
set total_cells [expr {$top_cells + $copies * $slice_cells}]
set total_slvt [expr {$top_slvt + $copies * $slice_slvt}]
foreach {name slvt cells} [list cce_slice $slice_slvt $slice_cells pukeko_cce $top_slvt $top_cells \
  "block, $copies slices" $total_slvt $total_cells] {
  set percent [expr {100.0 * $slvt / $cells}]
  verdict "SLVT share $name" [expr {$percent <= $limit}] [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells $percent $limit]
}
finish
