# Session setup shared by the top-level stages, read once the technology is loaded

# None of the stages up to placement draws a random seed, so a fixed thread count is all
# that a run needs to repeat.
set_thread_count $::env(TOP_THREADS)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Slow corner: the kit's cells, then the placed slice. The wire RC that asap7.tcl sets
# does not take here (EST-0018 reads zero wire capacitance), so the stages that time set it
# again after read_sdc.
source flow/common/asap7.tcl
read_liberty $::env(SLICE_VIEWS)/cce_slice_slow.lib
