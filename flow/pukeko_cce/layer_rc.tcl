# Layer values of the top's estimates before the route
# The kit's values come from other designs. On top-21 the routed and extracted wires of nets that
# run mostly on one layer differed from their global-route estimates by the median factors below
# (resistance, then capacitance). Where the kit's value was low, the estimates take it times the
# factor. Where it was high (M2 to M4), it stays: scaled down too, it left the estimates of the
# slowest paths and the longest wires short of extraction by more than on the kit's values.
set kit_rc [open $platform_dir/setRC.tcl r]
set kit_text [read $kit_rc]
close $kit_rc
foreach {layer resistance_factor capacitance_factor} {
  M5 1.000 1.031
  M6 1.017 1.000
  M7 1.000 1.165
} {
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $kit_text -> resistance capacitance]} {
    utl::error FLW 32 "No kit value for layer $layer in setRC.tcl."
  }
  set_layer_rc -layer $layer -resistance [expr {$resistance * $resistance_factor}] \
    -capacitance [expr {$capacitance * $capacitance_factor}]
}
