# Global-route parasitics against the extracted routed top, on the same nets, endpoints and pins.
# CORRELATION_STAGE grt reads the global-route database with the flow's layer values, route
# reads the routed database with its extracted parasitics. Each writes its net parasitics,
# every endpoint's slack and every signal pin's slew into CORRELATION_OUT for correlation.py.

source flow/pukeko_cce/backend.tcl
set stage $::env(CORRELATION_STAGE)
set out $::env(CORRELATION_OUT)
file mkdir $out

if {$stage eq "grt"} {
  read_db $::env(CORRELATION_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  source $platform_dir/setRC.tcl
  source flow/pukeko_cce/layer_rc.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing -spef_file $out/grt.spef
} else {
  read_db $::env(CORRELATION_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CORRELATION_SPEF)
  }
  write_def $out/route.def
}

# Slack of every endpoint, setup at the slow corner and hold at the fast one
set file [open $out/${stage}_slack.txt w]
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  puts $file "$name [get_property $pin slack_max] [get_property $pin slack_min]"
}
close $file

# Slew at every pin of a signal net, slow corner
set file [open $out/${stage}_slew.txt w]
foreach net [get_nets -hierarchical *] {
  foreach pin [get_pins -quiet -of_objects $net] {
    puts $file "[get_full_name $pin] [get_property $pin slew_max]"
  }
}
close $file
puts "correlation: $stage written to $out"
