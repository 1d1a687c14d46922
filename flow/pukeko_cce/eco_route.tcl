# Detailed route of the top ECO, from the database that its repair left globally routed, where
# only the nets that the ECO changed and their neighbours' have lost their wires
#
# A partial route can stop on DRT-1231, a pin without an access point, on a net that kept its
# wires. The router's worker keeps only the access points inside its own route box, and when it
# takes up a kept net whose pin lies at the edge of its box with every access point just beyond
# it, it stops. On top-21 this struck an unchanged flop's D pin in each of three tries. A try that
# stops leaves the pin's name in ECO_UNROUTE, and the next try takes up the wires of every net on
# that pin's cell as well, so that the cell's pins are routed from the start of the route.

source flow/pukeko_cce/backend.tcl
read_db $top_build/7_eco_placed.odb
set block [ord::get_db_block]

set unrouted 0
if {[file exists $::env(ECO_UNROUTE)]} {
  set names [open $::env(ECO_UNROUTE) r]
  foreach pin [split [string trim [read $names]] \n] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst == "NULL"} {
      utl::error FLW 31 "ECO route: no instance for pin $pin."
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
  }
  close $names
}
puts "eco route: $unrouted more nets unrouted"

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $top_build/reports/7_eco_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $top_build/reports/7_eco_antenna.rpt

write_db $top_build/7_eco.odb
