# Detailed route of the nets that the ECO touched

source flow/cce_slice/backend_settings.tcl
set_thread_count $thread_count
read_db build/cce_slice_eco/7_eco_placed.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc build/cce_slice_eco/reports/7_route_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file build/cce_slice_eco/reports/7_antenna.rpt

write_db build/cce_slice_eco/7_route.odb
