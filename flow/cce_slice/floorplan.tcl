# Slice floorplan: scan flops, outline, SRAMs, keep-outs and pins

source flow/cce_slice/settings.tcl
set_thread_count $thread_count

# Views and netlist
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
source flow/common/asap7.tcl

read_verilog build/cce_slice/synth.v
link_design cce_slice
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
source flow/common/scan.tcl
set swapped [scan_swap_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3} $scan_enable]
set gates [scan_connect_clock_gates $scan_enable]
puts "scan: $swapped flops swapped, $gates clock-gate test enables moved to $scan_enable"

# Area of cells and SRAMs
set cell_area 0.0
set macro_area 0.0
set record_srams {}
set ring_srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch [$master getName] {
    fakeram_256x128 {
      lappend record_srams $inst
      set macro_area [expr {$macro_area + $area}]
    }
    fakeregfile_128x64 {
      lappend ring_srams $inst
      set macro_area [expr {$macro_area + $area}]
    }
    default {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
if {[llength $record_srams] != 1 || [llength $ring_srams] != 4} {
  error "floorplan: expected 1 record SRAM and 4 rings, found [llength $record_srams] and [llength $ring_srams]"
}

# Outline. It is sized from the synthesized netlist of the current RTL so that cells and SRAMs
# fill 53% of the core (flow/cce_slice/settings.tcl). The margins of 0.432 um and one row keep the
# outer rails inside the die, the width stays on the 0.432 um grid of sites and M3 and M5 tracks,
# and the height on two rows, so that a mirrored copy lands on the same tracks and rails.
set width $die_width
set height $die_height
set core_width [expr {$width - 2 * $core_margin_x}]
set core_height [expr {$height - 2 * $core_margin_y}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" \
  -core_area "$core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]"
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $width $height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Record SRAM in the south-west corner of the die, mirrored so that its pins face the datapath
set record [lindex $record_srams 0]
$record setOrient MY
$record setLocation 0 0
set record_width [expr {double([[$record getMaster] getWidth]) / $dbu}]

# Rings along the north edge as two face-to-face pairs. Each pair's pin channel opens south onto
# the match unit, and the pairs stand back to back. The block is centred between the record SRAM
# and the east edge. Ring rows sit on the M4 pitch so that their pins meet the tracks.
set ring_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ring_srams]
set ring_master [[lindex $ring_srams 0] getMaster]
set ring_width [expr {double([$ring_master getWidth]) / $dbu}]
set ring_height [expr {double([$ring_master getHeight]) / $dbu}]
set block_width [expr {4 * $ring_width + 2 * $ring_channel}]
set ring_x [expr {0.054 * round(($record_width + ($width - $record_width - $block_width) / 2) / 0.054)}]
set ring_y [expr {0.048 * floor(($height - $ring_height) / 0.048)}]
set ring_offsets [list 0 [expr {$ring_width + $ring_channel}] [expr {2 * $ring_width + $ring_channel}] \
  [expr {3 * $ring_width + 2 * $ring_channel}]]
foreach ring $ring_srams offset $ring_offsets orientation {MY R0 MY R0} {
  $ring setOrient $orientation
  $ring setLocation [expr {round(($ring_x + $offset) * $dbu)}] [expr {round($ring_y * $dbu)}]
}
foreach sram [concat $record_srams $ring_srams] {
  $sram setPlacementStatus FIRM
  set box [$sram getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f to %.3f %.3f" [$sram getName] [$sram getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Keep-outs around the SRAMs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Functional pins on the east edge, which faces the spine, grouped in the order of the data
# flow from south to north. Bits go up in index order.
proc port_bit_order {a b} {
  regexp {^(.*?)(\[(\d+)\])?$} $a -> base_a - index_a
  regexp {^(.*?)(\[(\d+)\])?$} $b -> base_b - index_b
  if {$base_a ne $base_b} {
    return 0
  }
  return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
}

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_full_name $port]
    }
    if {$matched eq ""} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -command port_bit_order $matched]
  }
  return $names
}

set east_groups [list \
  [ports_in_order {rpl0_valid rpl0_data* rpl1_valid rpl1_data* rpl_credit*}] \
  [ports_in_order {snd0_valid snd0_data* snd1_valid snd1_data* snd_credit*}] \
  [ports_in_order {core_clk core_rst_n scan_en test_mode}] \
  [ports_in_order {cnt_sel* cnt_data*}] \
  [ports_in_order {upd_valid upd_data* upd_credit*}]]
set west_group {}
foreach input [ports_in_order {scan_in*}] output [ports_in_order {scan_out*}] {
  lappend west_group $input $output
}

set placed [concat {*}$east_groups $west_group]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    error "pins: port [get_full_name $port] belongs to no group"
  }
}

# Pins sit on M4 tracks (offset 0.012, pitch 0.048), spread evenly over a stretch of an edge,
# with a gap between groups
proc place_pin_column {groups x low high} {
  global pin_layer pin_group_gap
  set pitch 0.048
  set offset 0.012
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  set last [expr {int(floor(($high - $offset) / $pitch))}]
  set gap [expr {round($pin_group_gap / $pitch)}]
  set count [llength [concat {*}$groups]]
  set step [expr {($last - $first + 1 - ([llength $groups] - 1) * $gap) / $count}]
  if {$step < 2} {
    error "pins: $count pins do not fit between $low and $high um"
  }

  set track $first
  foreach group $groups {
    foreach name $group {
      set y [expr {$offset + $track * $pitch}]
      place_pin -pin_name $name -layer $pin_layer -location "$x $y" -pin_size {0.096 0.024} -force_to_die_boundary
      incr track $step
    }
    incr track [expr {max($gap, $step) - $step}]
  }
}

place_pin_column $east_groups [expr {$width - 0.048}] $pin_corner_keepout [expr {$height - $pin_corner_keepout}]

# Scan pins on the west edge, in the longest stretch that no SRAM or keep-out covers
set blocked {}
foreach sram [concat $record_srams $ring_srams] {
  set box [$sram getBBox]
  if {[$box xMin] <= round($macro_halo * $dbu)} {
    lappend blocked [list [expr {double([$box yMin]) / $dbu - $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
  }
}
lappend blocked [list [expr {$height - $pin_corner_keepout}] $height]

set free_low $pin_corner_keepout
set best {0 0}
foreach span [lsort -real -index 0 $blocked] {
  lassign $span low high
  if {$low - $free_low > [lindex $best 1] - [lindex $best 0]} {
    set best [list $free_low $low]
  }
  set free_low [expr {max($free_low, $high)}]
}
place_pin_column [list $west_group] 0.048 {*}$best

write_db build/cce_slice/2_floorplan.odb
