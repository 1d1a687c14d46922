# Detailed route of the top ECO, from the database that its repair left globally routed, where
# only the nets that the ECO changed and their neighbours' have lost their wires
#
# A partial route can stop on DRT-1231, a pin without an access point, on a net that kept its
# wires. The router finds the pins of a kept net where its wires end, and then keeps only those
# of the pin's access points that lie inside its worker's box. The access points are worked out
# again in every route, and once the ECO's cells join the design, a pin can get other ones than
# its wire was routed to, so a pin at a worker's edge can be left with none inside the box. On
# top-21 this struck an unchanged flop's D pin in each of three tries. A try that stops leaves
# the pin's name in ECO_UNROUTE, and the next try takes up the wires of every net on that pin's
# cell as well. A line ALL takes up every signal net, which then routes from its guides.

source flow/pukeko_cce/backend.tcl
read_db $top_build/7_eco_placed.odb
set block [ord::get_db_block]

set unrouted 0
if {[file exists $::env(ECO_UNROUTE)]} {
  set names [open $::env(ECO_UNROUTE) r]
  foreach pin [split [string trim [read $names]] \n] {
    if {$pin eq "ALL"} {
      foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr unrouted
        }
      }
      continue
    }
    set nets {}
    if {[string match PIN/* $pin]} {
      set port [$block findBTerm [string range $pin 4 end]]
      if {$port ne "NULL"} {
        lappend nets [$port getNet]
      }
    } else {
      set inst [$block findInst [file dirname $pin]]
      if {$inst ne "NULL"} {
        set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
      }
    }
    if {[llength $nets] == 0} {
      utl::error FLW 31 "ECO route: no instance or port for pin $pin."
    }
    foreach net $nets {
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
