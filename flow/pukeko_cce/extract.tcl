# Parasitics of a routed top database, in a session of its own, since extraction drops the
# router's patches from the database in memory. EXTRACT_ODB names the database, EXTRACT_SPEF the
# file written.

source flow/pukeko_cce/backend.tcl
read_db $::env(EXTRACT_ODB)
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
