# Final top: database, DEF and netlists for sign-off, extracted parasitics, timing at both corners

source flow/pukeko_cce/backend.tcl
source flow/pukeko_cce/stage_report.tcl
read_db $top_build/7_swap.odb
source $platform_dir/setRC.tcl

# Outputs
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $top_build/8_final.odb
write_def $top_build/final.def
write_verilog $top_build/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $top_build/final_pg.v

# Extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $top_build/final.spef
}

# Timing in the flow constraints, with the tree's port budgets
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_clock_skew
top_stage_report 8_final
