# Top global route on M2 to M7, repair on global-route parasitics, antennas

source flow/pukeko_cce/backend.tcl
source flow/pukeko_cce/stage_report.tcl
read_db $top_build/5_cts.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
source flow/pukeko_cce/layer_rc.tcl
set_dont_use $dont_use_cells

# Slice chains that cross the die
# A slice chain whose port is on the far edge leaves or enters the slice on its outer edge,
# 120 um from the nearest row. Repair and legalization left up to eight buffers on such a
# crossing, stacked along the spine's edge (scan_out[35] took 300 ps in them and missed its
# budget by 89 ps at global route). They come out, and each crossing gets one buffer in the
# strip beside the slice's outer edge, level with the port's channel or band, besides its
# repeater in the middle of the spine. With that buffer at the spine's edge (top-16), the
# slice pin drove the whole way round through the channel, up to 260 um and 466 ps of slew.
# The placement stage keeps repair off the crossing nets, and so do we.
source flow/pukeko_cce/pins.tcl
set block [ord::get_db_block]
set crossing_buffers {}
set crossings {}
foreach name [ports {^scan_(in|out)\[}] {
  set port [$block findBTerm $name]
  set slice_pin [slice_pin_of_port $port]
  if {$slice_pin == ""} {
    continue
  }
  regexp {g_slice\\?\[(\d+)\\?\]} [[$slice_pin getInst] getName] -> index
  # West slices' outputs and east slices' inputs cross
  set output [string match scan_out* $name]
  if {$index % 2 == $output} {
    continue
  }
  foreach net [nets_to_slice_pin $port] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match scan_repeater_* [$inst getName]]
          && ![string match *_port_buffer [$inst getName]]} {
        lappend crossing_buffers [$inst getName]
      }
    }
  }
  lappend crossings $port $slice_pin
}
set crossing_buffers [lsort -unique $crossing_buffers]
foreach buffer $crossing_buffers {
  if {[llength [get_cells -quiet $buffer]] != 1} {
    utl::error FLW 22 "Crossing buffer $buffer not found by name."
  }
}
if {[llength $crossing_buffers] > 0} {
  remove_buffers {*}$crossing_buffers
}
set count 0
foreach {port slice_pin} $crossings {
  set box [[$slice_pin getInst] getBBox]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set pin_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  if {[string match scan_out* [$port getName]]} {
    set x [expr {[$box xMin] - [dbu 2.4]}]
  } else {
    set x [expr {[$box xMax] + [dbu 1.5]}]
  }
  set net [get_nets [[$slice_pin getNet] getName]]
  unset_dont_touch $net
  insert_buffer -buffer_cell $crossing_buffer -net $net -location [list [um $x] [um $pin_y]] \
    -buffer_name crossing_buffer_$count -net_name crossing_net_$count
  foreach net [nets_to_slice_pin $port] {
    set_dont_touch [get_nets [$net getName]]
  }
  incr count
}
detailed_placement
puts "grt: [llength $crossing_buffers] buffers taken off $count chain crossings, one each put back"

# Route
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# M2 and M3 take more reserve. With 0.25 everywhere, the first detailed route (top-13) left 16,577
# violations, most of them on M2 and M3, which held 421 of 794 mm of wire while M6 held 11 mm.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
pin_access
global_route -congestion_report_file $top_build/reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
top_stage_report 6_grt_before_repair

# Repair, then the whole design routed again
# An incremental route of the nets that the repair changed ended in congestion (GRT-0116) on
# the build of commit b818c6f, where a full global route of the same repaired placement had no
# overflow on any layer; so each repair is followed by a full global route.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -congestion_report_file $top_build/reports/6_congestion_repair.rpt

# A repair buffer that lands in a channel or over a slice is legalized into the spine or a
# band, away from its wire, so a second setup repair sizes the buffers where they stand. Its
# incremental route serves the repair's own estimates; the full route after it is the result.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -allow_congestion
global_route -congestion_report_file $top_build/reports/6_congestion_repair.rpt
check_placement -verbose
global_connect

# Antennas
# The kit's technology LEF has no antenna rules, so both steps are expected to find nothing.
repair_antennas -iterations $antenna_iterations
check_antennas -report_file $top_build/reports/6_antenna.rpt

estimate_parasitics -global_routing
report_clock_skew
top_stage_report 6_grt
write_db $top_build/6_grt.odb
