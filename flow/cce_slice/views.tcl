# Liberty view of the routed slice at one corner, from its extracted parasitics and built tree.
# Each corner runs in a session of its own: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.

set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db build/cce_slice/final.odb
read_spef build/cce_slice/final.spef

# The view's constraints have no driving cell, which write_timing_model would count into every
# arc. The clocks are propagated, so the view carries the slice's own insertion delay.
set ::clock_tree_built 1
read_sdc constraints/cce_slice.view.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name cce_slice_$corner -cell_name cce_slice build/cce_slice/cce_slice_$corner.lib

source flow/slice_views/input_limits.tcl
add_input_limits build/cce_slice/cce_slice_$corner.lib
