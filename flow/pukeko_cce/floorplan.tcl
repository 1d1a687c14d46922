# Top floorplan: two columns of slices beside a north-south spine, bands south and north

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_VIEWS)/cce_slice.lef
source [file join [file dirname [info script]] setup.tcl]
read_verilog $::env(TOP_BUILD)/synth.v
link_design pukeko_cce
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Netlist as synthesized
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    incr flops
  }
}
puts "Synthesized top: $cells cells, $flops flops"

# Scan flops
source flow/pukeko_cce/scan.tcl
lassign [top_scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3} scan_en {u_*_reset/*}] \
  swapped kept
set gates [scan_connect_clock_gates scan_en]
puts "Scan: $swapped flops swapped, $kept reset synchronizer flops kept,\
  $gates clock-gate test enables moved"

source flow/pukeko_cce/pins.tcl
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
proc lcm {a b} { expr {$a / [gcd $a $b] * $b} }
proc snap_up {value grid} { expr {(($value + $grid - 1) / $grid) * $grid} }
proc snap_nearest {value grid} { expr {(($value + $grid / 2) / $grid) * $grid} }

# Slices and their outline
set slices [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] && [regexp {^g_slice\\?\[(\d+)\\?\]\.u_slice$} $name -> index]} {
    dict set slices $index $inst
  }
}
set slice_count [dict size $slices]
if {$slice_count < 6 || $slice_count > 8} {
  utl::error FLW 1 "Found $slice_count slices, expected 6 to 8."
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set slice_rows [expr {($slice_count + 1) / 2}]

# Placement grids
# A slice corner sits on the site grid and on an M7 track, so the top's M7 straps and wires
# line up the same way over every copy. Vertically it also sits on the pitch of every
# horizontal layer that carries slice pins, so the pins on the spine edge meet the top's
# tracks in each row.
foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite asap7sc7p5t]] != "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set x_grid [lcm $site_width [[$tech findLayer M7] getPitchX]]
set y_grid $row_height
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$layer getDirection] == "HORIZONTAL"} {
        set y_grid [lcm $y_grid [$layer getPitchY]]
      }
    }
  }
}

# Sizes
# The spine carries up to about 1,600 north-south wires: the 528-bit bus, the dispatch trunk
# (two replies of 165 bits and two sends of 41 with a valid per slice, 444), the update
# spine (8 x 30), counter data (8 x 32), credits (32), and resets, test controls and the
# top's scan chains (about 90). Vertical tracks give 27.8 wires per um on M3, 20.8 on M5 and
# 15.6 on M7. We count half of M3, since the spine's own cells route there, and M7 less its
# straps (13.5), which leaves about 48 per um. Filled to half, 1,600 wires need 67 um, so
# the spine is 70 um wide, set by wiring and not by its cells.
set spine_target [dbu 70.0]
set band_target [dbu 20.0]
set channel_target [dbu 10.0]
set channel_limit [dbu 12.0]
set edge_margin [expr {2 * $x_grid}]
set core_inset [expr {4 * $row_height}]
set halo [expr {4 * $row_height}]

# Columns, spine and die width
set west_x $edge_margin
set east_x [snap_up [expr {$west_x + $slice_width + $spine_target}] $x_grid]
set spine_left [expr {$west_x + $slice_width}]
set spine_right $east_x
set die_width [snap_up [expr {$east_x + $slice_width + $edge_margin}] $x_grid]

# Rows of slices, channels and die height
# The row pitch is the nearest grid step to the slice height plus 10 um, so the channel
# stays within about a grid step of 10 um.
set row_pitch [snap_nearest [expr {$slice_height + $channel_target}] $y_grid]
set channel [expr {$row_pitch - $slice_height}]
if {$channel > $channel_limit} {
  utl::error FLW 2 "Channel of [um $channel] um exceeds [um $channel_limit] um."
}
set south_y [snap_up $band_target $y_grid]
set north_y [expr {$south_y + ($slice_rows - 1) * $row_pitch + $slice_height}]
set die_height [snap_up [expr {$north_y + $band_target}] $y_grid]

# The core spans the die's width, so that rows run along the outer edge of each column as
# well. The chain ports that meet a slice there get their buffers beside their pins.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list 0 [um $core_inset] [um $die_width] [um [expr {$die_height - $core_inset}]]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Slices
# Slice 2r goes west and 2r+1 east in row r, counted from the south. East copies are
# mirrored about the y axis, so that their pins face the spine as well.
dict for {index inst} $slices {
  set y [expr {$south_y + ($index / 2) * $row_pitch}]
  if {$index % 2 == 0} {
    set x $west_x
    set orientation R0
  } else {
    set x $east_x
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Slice %d at (%.3f %.3f) %s" $index [um [$box xMin]] [um [$box yMin]] $orientation]
}

# Keep-outs
# Each column, slices and channels together, is a hard placement blockage, and rows are cut
# out of it, so the top's cells sit in the spine, the bands and the strips along the die's
# west and east edges, and the channels stay plain. A halo of four rows keeps cells off the
# slice edges for pin access.
set column_boxes {}
foreach column {0 1} {
  set slices_in_column [expr {($slice_count + 1 - $column) / 2}]
  set top [expr {$south_y + ($slices_in_column - 1) * $row_pitch + $slice_height + $halo}]
  if {$column == 0} {
    lappend column_boxes [list [expr {$west_x - $halo}] [expr {$south_y - $halo}] \
      [expr {$spine_left + $halo}] $top]
  } else {
    lappend column_boxes [list [expr {$spine_right - $halo}] [expr {$south_y - $halo}] \
      [expr {$east_x + $slice_width + $halo}] $top]
  }
}
foreach box $column_boxes {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_y1 [$row_box yMin]
  set row_y2 [$row_box yMax]
  set kept [list [list [$row_box xMin] [$row_box xMax]]]
  foreach box $column_boxes {
    lassign $box x1 y1 x2 y2
    if {$row_y2 <= $y1 || $row_y1 >= $y2} {
      continue
    }
    set remaining {}
    foreach span $kept {
      lassign $span left right
      if {$left < $x1} {
        lappend remaining [list $left [expr {min($right, $x1)}]]
      }
      if {$right > $x2} {
        lappend remaining [list [expr {max($left, $x2)}] $right]
      }
    }
    set kept $remaining
  }
  if {[llength $kept] == 1 && $kept eq [list [list [$row_box xMin] [$row_box xMax]]]} {
    continue
  }
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  set part 0
  foreach span $kept {
    lassign $span left right
    set left [snap_up $left $site_width]
    set sites [expr {($right - $left) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $left $row_y1 $orientation HORIZONTAL \
        $sites $site_width
      incr part
    }
  }
}

# South edge, centred on the spine: streams, the bus's low half, clocks, resets and test
# controls, the bus's high half, streams. The core clock so enters at the foot of the spine.
set gap [dbu 1.0]
set south_west [concat [ports {^snd0_}] [ports {^rpl0_}]]
set bus_in [ports {^bus_in}]
set half [expr {[llength $bus_in] / 2}]
set bus_in_low [lrange $bus_in 0 [expr {$half - 1}]]
set bus_in_high [lrange $bus_in $half end]
set controls [concat [ports {^core_clk$}] [ports {^bus_clk$}] [ports {^core_rst_n$}] \
  [ports {^bus_rst_n$}] [ports {^scan_en$}] [ports {^test_mode$}]]
set south_east [concat [ports {^rpl1_}] [ports {^snd1_}]]
set south_groups [list $south_west $bus_in_low $controls $bus_in_high $south_east]
set width [expr {4 * $gap}]
foreach group $south_groups {
  incr width [span [llength $group]]
}
set x [expr {($spine_left + $spine_right - $width) / 2}]
foreach group $south_groups {
  set x [expr {[place_edge_pins $group south $x] + $gap}]
}

# North edge, centred on the spine: the outgoing bus's low half, both window-update streams,
# the bus's high half. Both readies steer the same merge decision, so their pins sit next to
# each other in the middle of the north band.
set bus_out [ports {^bus_out}]
set half [expr {[llength $bus_out] / 2}]
set north_groups [list [lrange $bus_out 0 [expr {$half - 1}]] [ports {^wup0_}] [ports {^wup1_}] \
  [lrange $bus_out $half end]]
set width [expr {3 * $gap}]
foreach group $north_groups {
  incr width [span [llength $group]]
}
set x [expr {($spine_left + $spine_right - $width) / 2}]
foreach group $north_groups {
  set x [expr {[place_edge_pins $group north $x] + $gap}]
}

# West edge in the south band: the register port. The scan ports follow, those of the top's
# own chains in the south band until the chains are stitched.
set register_port [concat [ports {^csr_clk$}] [ports {^csr_rst_n$}] [ports {^csr_req$}] \
  [ports {^csr_we$}] [ports {^csr_addr}] [ports {^csr_wdata}] [ports {^csr_ack$}] \
  [ports {^csr_rdata}]]
set register_port_top [place_edge_pins $register_port west [expr {$core_inset + $gap}]]
place_scan_ports {} $register_port_top

# Every port must be placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 3 "Port [$bterm getName] was not placed."
  }
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0

# Summary
puts [format "Die %.3f x %.3f um, slice %.3f x %.3f um" [um $die_width] [um $die_height] \
  [um $slice_width] [um $slice_height]]
puts [format "Spine %.3f um (x %.3f to %.3f), channels %.3f um, south band %.3f um,\
  north band %.3f um" \
  [um [expr {$spine_right - $spine_left}]] [um $spine_left] [um $spine_right] [um $channel] \
  [um $south_y] [um [expr {$die_height - $north_y}]]]
puts [format "Grid x %.3f um, y %.3f um, row pitch %.3f um" [um $x_grid] [um $y_grid] \
  [um $row_pitch]]

write_db $::env(TOP_BUILD)/2_floorplan.odb
