# Timing of the final top in one sign-off mode at both corners, on the extracted parasitics

source flow/pukeko_cce/backend.tcl
source flow/pukeko_cce/stage_report.tcl
read_db $top_build/8_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $top_build/final.spef
}

set mode $::env(TOP_MODE)
set ::clock_tree_built 1
read_sdc constraints/pukeko_cce.$mode.sdc
set_propagated_clock [all_clocks]
report_clock_skew
top_stage_report 8_final_$mode
