# Detailed route of a top ECO pass (ECO_PASS), from the database that its repair left globally routed

source flow/pukeko_cce/backend.tcl
set eco 7_eco$::env(ECO_PASS)
read_db $top_build/${eco}_placed.odb
set block [ord::get_db_block]

# Every signal net loses its wires and keeps its guides; clock nets keep their wires. Routing
# only the nets that the repair touched stopped on a pin without an access point (DRT-1231) in
# every try on top-21 (three tries of 8 to 48 minutes, each on another unchanged flop's D pin),
# while a route of every signal net from its guides followed the first route's convergence
# (9,614 violations after the first iteration against 8,338, 26 against 25 after the seventh).
# On top-19 the partial routes had taken 88 and 43 minutes, the first route 100.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco route: $unrouted signal nets unrouted"

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $top_build/reports/${eco}_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $top_build/reports/${eco}_antenna.rpt

write_db $top_build/${eco}.odb
