# Final slice: DEF, netlist and database for sign-off, extracted parasitics and timing at both corners

source flow/cce_slice/backend_settings.tcl
set_thread_count $thread_count
source flow/common/corners.tcl
source flow/cce_slice/stage_report.tcl
read_db build/cce_slice/7_route.odb
source $platform_dir/setRC.tcl

# Outputs. The database and DEF are written ahead of extraction, which drops the router's patches.
write_db build/cce_slice/8_final.odb
write_def build/cce_slice/final.def
write_verilog build/cce_slice/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} build/cce_slice/final_pg.v

# Extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/cce_slice/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/cce_slice/final.spef
}

# Timing with the tree's port budgets
set ::clock_tree_built 1
read_sdc constraints/cce_slice.flow.sdc
source flow/cce_slice/flow_timing.tcl
set_propagated_clock [all_clocks]
report_clock_skew
stage_report 8_final
