# Final ECO slice: database, DEF, netlists, extracted parasitics and timing at both corners

source flow/cce_slice/backend_settings.tcl
set_thread_count $thread_count
source flow/common/corners.tcl
read_db build/cce_slice_eco/7_timing.odb
source $platform_dir/setRC.tcl

# Outputs, written ahead of extraction, which drops the router's patches
write_db build/cce_slice_eco/8_final.odb
write_def build/cce_slice_eco/final.def
write_verilog build/cce_slice_eco/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} build/cce_slice_eco/final_pg.v

# Extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/cce_slice_eco/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/cce_slice_eco/final.spef
}

# Timing with the tree's port budgets
set ::clock_tree_built 1
read_sdc constraints/cce_slice.flow.sdc
source flow/cce_slice/flow_timing.tcl
set_propagated_clock [all_clocks]
set report [open build/cce_slice_eco/reports/8_final.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check path} {setup max hold min} {
    puts $report [format "%s_%s_wns_ps %.1f" $corner $check [expr {1e12 * [sta::worst_slack_scene $scene $path]}]]
    puts $report [format "%s_%s_tns_ps %.1f" $corner $check [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $path]}]]
  }
}
puts $report "max_slew_violations [sta::max_slew_violation_count]"
puts $report "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > build/cce_slice_eco/reports/8_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > build/cce_slice_eco/reports/8_final_hold.rpt
