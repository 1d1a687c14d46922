# Parasitics of the routed ECO slice for its timing stage. The database is not written here,
# since extraction drops the router's patches.

source flow/cce_slice/backend_settings.tcl
set_thread_count $thread_count
source flow/common/corners.tcl
read_db build/cce_slice_eco/7_route.odb
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/cce_slice_eco/7_route.spef
