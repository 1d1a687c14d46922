# Top global route on M2 to M7, repair on global-route parasitics, antennas

source flow/pukeko_cce/backend.tcl
source flow/pukeko_cce/stage_report.tcl
read_db $top_build/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Route
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
pin_access
global_route -congestion_report_file $top_build/reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
top_stage_report 6_grt_before_repair

# Repair, with the moved cells routed again
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $top_build/reports/6_congestion_repair.rpt
check_placement -verbose
global_connect

# Antennas
# The kit's technology LEF has no antenna rules, so both steps are expected to find nothing.
repair_antennas -iterations $antenna_iterations
check_antennas -report_file $top_build/reports/6_antenna.rpt

estimate_parasitics -global_routing
report_clock_skew
top_stage_report 6_grt
write_db $top_build/6_grt.odb
