# Top placement: timing-driven global placement, scan chains, repair, legalization

read_db $::env(TOP_BUILD)/3_pdn.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/pukeko_cce/scan.tcl
set block [ord::get_db_block]

# Global placement
# The slices' Liberty view times every path into and out of them, so the placer pulls the
# row taps and the update registers towards the slice pins. Synthesis buffers go first, so
# that the placer's own repair buffers wires by their placed length.
remove_buffers
global_placement -timing_driven -density 0.60

# Scan chains of the top's own flops
# Their ports follow the slices' chains, in the order of the package: core, bus, register port.
set package_file [open rtl/common/cce_pkg.sv]
set package [read $package_file]
close $package_file
foreach name {SLICE_SCAN_CHAINS TOP_CORE_SCAN_CHAINS BUS_SCAN_CHAINS CSR_SCAN_CHAINS} {
  regexp "localparam int $name = (\\d+);" $package -> chain_counts($name)
}
set slice_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr slice_count
  }
}
set first_chain [expr {$chain_counts(SLICE_SCAN_CHAINS) * $slice_count}]
set chain_ends [dict create]
foreach {clock name} {
  core_clk TOP_CORE_SCAN_CHAINS
  bus_clk BUS_SCAN_CHAINS
  csr_clk CSR_SCAN_CHAINS
} {
  lassign [top_scan_stitch $clock $first_chain $chain_counts($name) 400] lengths ends
  puts "Scan: $clock chains from $first_chain, lengths $lengths"
  set chain_ends [dict merge $chain_ends $ends]
  incr first_chain $chain_counts($name)
}
puts "Scan: [scan_remove_idle_ties] idle tie cells removed"

# The top's own chain ports move from the south band to the gap nearest the chain's end, so
# that a chain in the north band does not send its ends down the spine.
source flow/pukeko_cce/pins.tcl
set register_port_top 0
foreach name [ports {^csr_}] {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set register_port_top [expr {max($register_port_top, [$box yMax] + [dbu 1.0])}]
}
place_scan_ports $chain_ends $register_port_top
puts "Scan: [top_scan_crossings BUFx12f_ASAP7_75t_L] chain crossings repeated in the spine"

# Port buffers
# Every signal port meets a buffer of its own, so that the wire across the boundary sees the
# buffer and not the logic. The first routed top (top-15) had 157 ports without one: the
# register port, the resets, four stream handshakes and the chain ports that reach a slice
# directly. Ports whose only load or driver is a buffer already, the crossing repeaters among
# them, keep it.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [$port getName] in {core_clk bus_clk csr_clk}} {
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
  set buffer [odb::dbInst_create $block $port_master "[string map {[ _ ] {}} [$port getName]]_port_buffer"]
  if {[$port getIoType] == "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}] \
    [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "Ports: $buffered ports buffered"

# Repair and legalization
# A buffer that repair drops into a channel or over a slice is legalized into the spine or
# a band, possibly far from its wire, so a second setup repair sizes buffers where they
# have landed.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(TOP_BUILD)/4_place.odb
