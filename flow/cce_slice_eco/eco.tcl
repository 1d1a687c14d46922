# Immediate decrease of the ECO revision, patched into the routed slice.
# The base slice already computes the clamped full decrease in full_window_i4, so we only add the
# case itself. Each patched register keeps its name, as the revised RTL's synthesis gives it.

source flow/cce_slice/backend_settings.tcl
set_thread_count $thread_count
source flow/common/corners.tcl
read_db build/cce_slice/final.odb
source $platform_dir/setRC.tcl
set eco_build build/cce_slice_eco
file mkdir $eco_build/reports

set block [ord::get_db_block]
set window u_recurrence/u_window

# Bus bits in the database's names keep the netlist's escaped brackets
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 40 "ECO: no cell $name in the base slice."
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 41 "ECO: $inst_name/$pin is not connected."
  }
  return $net
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 42 "ECO: no net $name in the base slice."
  }
  return $net
}

# Cells as routed
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched [dict create]
proc touch {net} {
  upvar #0 touched touched
  dict set touched [$net getName] $net
}

remove_fillers
global_route -start_incremental

# New cells. Each gets a net on its output, named after the cell.
set added {}
proc add_cell {name master pins} {
  upvar #0 added added
  set block [ord::get_db_block]
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    utl::error FLW 43 "ECO: no master $master."
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
  return $inst
}
proc output_net {inst pin} {
  set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_[string tolower $pin]]
  [$inst findITerm $pin] connect $net
  touch $net
  return $net
}

# A D pin leaves its net for the patch's output, and the old net feeds the patch
proc move_d_pin {inst_name net} {
  set iterm [[find_inst $inst_name] findITerm D]
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  return $old
}

# New registers, on the clock leaf, scan enable and chain of a register of the same stage. Each
# goes into the chain just ahead of that register.
proc add_register {name reference} {
  set ref [find_inst $reference]
  set inst [add_cell $name [[$ref getMaster] getName] [list \
    CLK [[$ref findITerm CLK] getNet] SE [[$ref findITerm SE] getNet] SI [[$ref findITerm SI] getNet]]]
  set chain [output_net $inst QN]
  set si [$ref findITerm SI]
  $si disconnect
  $si connect $chain
  return $inst
}

set immediate_register [add_register "$window/immediate_i3\$_DFF_P_" "$window/no_excess_i3\$_DFF_P_"]
set full_register [add_register "$window/take_full_i4\$_DFF_P_" "$window/take_decrease_i4\$_DFF_P_"]
set immediate_n [[$immediate_register findITerm QN] getNet]
set full_n [[$full_register findITerm QN] getNet]

# I2: delay > 2 * target as the carry out of delay + ~(target << 1), rippled through majority
# gates. The targets' scan flops give ~target at QN, and bit 0 of the doubled target is 0, so
# the carry into bit 1 is delay[0]. The 23 stages take about 37 ps each in LVT at SS, which
# left 18 ps of a cycle on the global route, so the chain is SLVT.
set carry [named_net "u_recurrence/delay_i2\\\[0\\\]"]
for {set bit 1} {$bit < 24} {incr bit} {
  set target_n [pin_net "$window/target_i2\\\[[expr {$bit - 1}]\\\]\$_DFF_P_" QN]
  set cell [add_cell "$window/eco_compare_$bit" MAJx2_ASAP7_75t_SL [list \
    A [named_net "u_recurrence/delay_i2\\\[$bit\\\]"] B $target_n C $carry]]
  set carry [output_net $cell Y]
}
set cell [add_cell "$window/eco_immediate" AND2x2_ASAP7_75t_L [list \
  A $carry B [pin_net "$window/target_i2\\\[23\\\]\$_DFF_P_" QN]]]
[$immediate_register findITerm D] connect [output_net $cell Y]

# I3: the new case after the first sample and ahead of every other. The base registers of I3
# and I4 drive their logic from QN alone, so each is taken inverted here.
set first_n [pin_net "$window/first_i3\$_DFF_P_" QN]
set cell [add_cell "$window/eco_first" INVx1_ASAP7_75t_L [list A $first_n]]
set first [output_net $cell Y]
set cell [add_cell "$window/eco_take_full" NOR2x1_ASAP7_75t_L [list A $first B $immediate_n]]
set take_full [output_net $cell Y]
[$full_register findITerm D] connect $take_full

set net [odb::dbNet_create $block "$window/eco_take_hold_y"]
set old [move_d_pin "$window/take_hold_i4\$_SDFF_PP1_" $net]
set cell [add_cell "$window/eco_take_hold" OA21x2_ASAP7_75t_L [list A1 $first A2 $immediate_n B $old]]
[$cell findITerm Y] connect $net

foreach register {take_increase_i4$_SDFF_PP0_ take_decrease_i4$_DFF_P_ guard_case_i4$_SDFF_PP0_} {
  set label [lindex [split $register \$] 0]
  set net [odb::dbNet_create $block "$window/eco_${label}_y"]
  set old [move_d_pin "$window/$register" $net]
  set cell [add_cell "$window/eco_$label" AND2x2_ASAP7_75t_L [list A $old B $immediate_n]]
  [$cell findITerm Y] connect $net
}

# I3: tdec_next takes rx on a matched reply of the new case, as (select | old) & ~(select & ~rx).
# The select has 48 loads, which one NOR3 drove at 540 ps of slew, so each group of 24 gets a
# buffer. The base tdec_next_i3 arrives late, and the cell that it enters is SLVT.
set cell [add_cell "$window/eco_rx_select" NOR3x1_ASAP7_75t_L [list \
  A [pin_net "$window/matched_i3\$_DFF_P_" QN] B $first C $immediate_n]]
set rx_select [output_net $cell Y]
set cell [add_cell "$window/eco_rx_select_rx" BUFx4f_ASAP7_75t_L [list A $rx_select]]
set rx_select_rx [output_net $cell Y]
set cell [add_cell "$window/eco_rx_select_tdec" BUFx4f_ASAP7_75t_L [list A $rx_select]]
set rx_select_tdec [output_net $cell Y]
for {set bit 0} {$bit < 24} {incr bit} {
  set cell [add_cell "$window/eco_rx_$bit" NAND2x1_ASAP7_75t_L [list \
    A $rx_select_rx B [pin_net "$window/rx_i3\\\[$bit\\\]\$_DFF_P_" QN]]]
  set rx_term [output_net $cell Y]
  set net [odb::dbNet_create $block "$window/eco_tdec_next_${bit}_y"]
  set old [move_d_pin "$window/tdec_next\\\[$bit\\\]\$_DFF_P_" $net]
  set cell [add_cell "$window/eco_tdec_next_$bit" OA21x2_ASAP7_75t_SL [list A1 $rx_select_tdec A2 $old B $rx_term]]
  [$cell findITerm Y] connect $net
}

# I4: the full decrease joins the window select and counts as a decrease
set matched_i4_n [pin_net "$window/matched_i4\$_DFF_P_" QN]
set cell [add_cell "$window/eco_full_update" NOR2x1_ASAP7_75t_L [list A $matched_i4_n B $full_n]]
set full_update [output_net $cell Y]
set cell [add_cell "$window/eco_full_update_n" OR2x2_ASAP7_75t_L [list A $matched_i4_n B $full_n]]
set full_update_n [output_net $cell Y]
for {set bit 0} {$bit < 21} {incr bit} {
  set cell [add_cell "$window/eco_full_$bit" NOR2x1_ASAP7_75t_L [list \
    A $full_update_n B [pin_net "$window/full_window_i4\\\[$bit\\\]\$_DFF_P_" QN]]]
  set full_term [output_net $cell Y]
  set net [odb::dbNet_create $block "u_recurrence/eco_window_next_${bit}_y"]
  set old [move_d_pin "u_recurrence/update_window\\\[$bit\\\]\$_DFF_P_" $net]
  set cell [add_cell "u_recurrence/eco_window_next_$bit" OR2x2_ASAP7_75t_L [list A $old B $full_term]]
  [$cell findITerm Y] connect $net
}
set net [odb::dbNet_create $block "u_recurrence/eco_decrease_i4_y"]
set old [move_d_pin "u_recurrence/decrease_i5\$_DFF_P_" $net]
set cell [add_cell "u_recurrence/eco_decrease_i4" OR2x2_ASAP7_75t_L [list A $old B $full_update]]
[$cell findITerm Y] connect $net

# Supplies of the new cells
global_connect

# Placement. Each new cell starts at the centre of the pins that it connects to and is then
# legalized with every base cell locked.
foreach inst $added {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        set box [$other_inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 44 "ECO: [$inst getName] has no placed neighbour."
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
global_route -end_incremental -congestion_report_file $eco_build/reports/eco_congestion.rpt

# Fill
set fillers {}
foreach vt {L R SL} {
  foreach cell $fill_cells {
    lappend fillers [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# What changed
set added_count 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  if {![info exists before($name)]} {
    incr added_count
  } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lindex $before($name) 1] ne [$inst getLocation] || [lindex $before($name) 2] ne [$inst getOrient]} {
    incr moved
  }
}
puts "eco: $added_count cells added, $resized resized, $moved moved; [dict size $touched] nets touched, $rewired unrouted"

# Timing of the patched slice on the global route
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/cce_slice.flow.sdc
source flow/cce_slice/flow_timing.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "eco: %s setup %.1f ps, hold %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
report_checks -path_delay max -through [get_nets -quiet "$window/eco_*"] -format full_clock_expanded \
  > $eco_build/reports/eco_setup.rpt
report_checks -path_delay min -through [get_nets -quiet "$window/eco_*"] -format full_clock_expanded \
  > $eco_build/reports/eco_hold.rpt

write_db $eco_build/7_eco_placed.odb
