# Detailed route of a top ECO pass (ECO_PASS), from the database that its repair left globally routed

source flow/pukeko_cce/backend.tcl
set eco 7_eco$::env(ECO_PASS)
read_db $top_build/${eco}_placed.odb
set block [ord::get_db_block]

# Pins that an earlier try found without an access point
# The router stops for good on such a pin (DRT-1231), even on a net that the ECO did not touch.
# Its net and every other net of its cell lose their wires, and keep their guides, so that
# the router places them again around the new cells.
set unrouted 0
if {[file exists $::env(ECO_UNROUTE)]} {
  set list [open $::env(ECO_UNROUTE)]
  foreach pin [split [read $list] \n] {
    if {$pin eq ""} {
      continue
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 30 "ECO route: no cell for pin $pin."
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
  }
  close $list
}
puts "eco route: $unrouted more nets unrouted"

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $top_build/reports/${eco}_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $top_build/reports/${eco}_antenna.rpt

write_db $top_build/${eco}.odb
