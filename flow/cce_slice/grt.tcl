# Slice global route on M2 to M6, repair on global-route parasitics, antenna check

source flow/cce_slice/backend_settings.tcl
set_thread_count $thread_count
source flow/common/corners.tcl
source flow/cce_slice/stage_report.tcl
read_db build/cce_slice/5_cts.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/cce_slice.flow.sdc
source flow/cce_slice/flow_timing.tcl
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
pin_access
global_route -congestion_report_file build/cce_slice/reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair, with the moved cells routed again
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/cce_slice/reports/6_congestion_repair.rpt
check_placement -verbose
global_connect

# Antennas. The kit's LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file build/cce_slice/reports/6_antenna.rpt

estimate_parasitics -global_routing
stage_report 6_grt
write_db build/cce_slice/6_grt.odb
