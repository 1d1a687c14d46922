# Detailed route of the nets that the ECO touched
#
# As in the top's ECO route, the router can stop on DRT-1231 at an unchanged pin whose net kept its
# wires: the access points are worked out again once the ECO's cells join, and a pin at the edge of
# a worker's box can be left with none inside it. On slice-18 this struck a reply queue flop's D
# pin 11 um from the nearest ECO cell. A try that stops leaves the pin's name in ECO_UNROUTE, and
# the next try takes up the wires of every net on that pin's cell as well. A line ALL takes up
# every signal net of at most eco_keep_pins pins, which then routes from its guides, and keeps the
# wires of the wider nets as the base slice's route drew them. On slice-18 the second try took up
# every signal net, and the scan enable of the reply input registers (100 pins), redrawn as a
# chain on M3, went from 173 to 357 ps of slew at its far pins (FF), where the base slice's
# route of the same net and load passes. The wide nets are the ones whose slew depends on the
# shape of their route, and keeping it keeps their sign-off figures.
set eco_keep_pins 32

source flow/cce_slice/backend_settings.tcl
set_thread_count $thread_count
read_db build/cce_slice_eco/7_eco_placed.odb
set block [ord::get_db_block]

set unrouted 0
if {[info exists ::env(ECO_UNROUTE)] && [file exists $::env(ECO_UNROUTE)]} {
  set names [open $::env(ECO_UNROUTE) r]
  foreach pin [split [string trim [read $names]] \n] {
    if {$pin eq "ALL"} {
      set kept 0
      foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
          continue
        }
        if {[$net getITermCount] + [$net getBTermCount] > $eco_keep_pins} {
          incr kept
          continue
        }
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
      puts "eco route: wires of $kept nets of more than $eco_keep_pins pins kept"
      continue
    }
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      utl::error FLW 45 "ECO route: no instance for pin $pin."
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

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc build/cce_slice_eco/reports/7_route_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file build/cce_slice_eco/reports/7_antenna.rpt

write_db build/cce_slice_eco/7_route.odb
