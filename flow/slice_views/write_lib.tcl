# Liberty view of the placed slice at one corner

# Only this corner's libraries are loaded. With several corners in one session, every view
# gets the slow corner's clock-to-output, which hides hold misses at the top.
set_thread_count $::env(VIEW_THREADS)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(SLICE_ODB)

# The constraints come without set_driving_cell, since write_timing_model would count the
# clock port's driver into every arc and the top would read hold about 25 ps too good.
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Source latency stays out of the model, as in the stock abstract
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cce_slice_$::env(VIEW_CORNER) -cell_name cce_slice \
  $::env(VIEW_OUT)
