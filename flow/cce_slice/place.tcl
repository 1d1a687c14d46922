# Slice placement: timing-driven global placement, scan chains by location, repair, legalization

source flow/cce_slice/settings.tcl
set_thread_count $thread_count
source flow/common/asap7.tcl
read_db build/cce_slice/3_pdn.odb
source $platform_dir/setRC.tcl
read_sdc constraints/cce_slice.flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
source flow/common/scan.tcl
set lengths [scan_stitch_chains $scan_clock 0 $scan_chain_count $scan_chain_max]
puts "scan: [llength $lengths] chains of [join $lengths {, }] flops, [scan_remove_idle_ties] tie cells removed"

# Port buffers
# Every signal port meets a buffer of its own, so that the wire across the boundary sees the
# buffer and not the logic. Timing-driven placement has buffered most ports already.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [$port getName] == $scan_clock} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set inner [odb::dbNet_create $block "[string map {[ _ ] {}} [$port getName]]_port"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_buffer "[string map {[ _ ] {}} [$port getName]]_port_buffer"]
  if {[$port getIoType] == "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}] \
    [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "ports: $buffered ports buffered"

# Scan outputs
# Every scan output leaves on the slice's edge away from the spine in one of the two columns, so
# the top's wire runs across the whole slice on M7 to reach the spine. With the chain's BUFx2 at
# the last flop, that wire took the slew at the top's crossing buffer to 671 ps at the slow corner
# (limit 320). Each scan output's buffer becomes a BUFx12f at its pin, and repair below buffers
# the wire from the chain's last flop to it.
set scan_out_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set strengthened 0
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} {
    continue
  }
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan output [$port getName] is not driven by a buffer"
  }
  $driver swapMaster $scan_out_master
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $driver setLocation \
    [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$scan_out_master getWidth])}] \
    [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$scan_out_master getHeight])}]
  $driver setPlacementStatus PLACED
  incr strengthened
}
puts "ports: $strengthened scan output buffers made BUFx12f at their pins"

# Repair on placement parasitics
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# SLVT share. ABC takes SLVT wherever it is fastest, slack or not. SLVT cells with more slack
# than a margin go back to LVT, and the margin falls step by step, with timing updated in
# between, until the share is under 90% of the cap. Later stages then have room to add SLVT.
proc slvt_cells {} {
  set slvt {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr count
    if {[string match *_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  return [list $count $slvt]
}

set db [ord::get_db]
foreach margin $slvt_slack_margins {
  lassign [slvt_cells] count slvt
  if {[llength $slvt] <= 0.9 * $slvt_cap * $count} {
    break
  }
  set swapped 0
  foreach inst $slvt {
    set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] slack_max]
    if {[llength $slack] == 1 && $slack > $margin} {
      $inst swapMaster [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
      incr swapped
    }
  }
  puts "vt: $swapped SLVT cells with more than $margin ps of slack moved to LVT"
}
lassign [slvt_cells] count slvt
puts [format "vt: SLVT %.1f%% of %d cells" [expr {100.0 * [llength $slvt] / $count}] $count]

# Legalization, then one more repair for what it cost
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells that repair added
global_connect

write_db build/cce_slice/4_place.odb
