# Detailed route of a top ECO pass (ECO_PASS), from the database that its repair left globally routed

source flow/pukeko_cce/backend.tcl
set eco 7_eco$::env(ECO_PASS)
read_db $top_build/${eco}_placed.odb
set block [ord::get_db_block]

# After a try that stopped on a pin without an access point (DRT-1231), every signal net loses
# its wires and keeps its guides, and clock nets keep their wires. On top-21 each try stopped on
# another unchanged flop's D pin whose net had kept its wires (three tries of 8 to 48 minutes),
# so taking up one cell's wires at a time had not converged.
set unrouted 0
if {[file exists $::env(ECO_UNROUTE)]} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
}
puts "eco route: $unrouted more nets unrouted"

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $top_build/reports/${eco}_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $top_build/reports/${eco}_antenna.rpt

write_db $top_build/${eco}.odb
