# Hand-off views of the routed top: the abstract LEF, or the Liberty view of one corner.
# Each corner runs in a session of its own, since with several loaded every view would get the
# slow corner's clock-to-output.

set top_build $::env(TOP_BUILD)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(TOP_THREADS)

# Abstract
# The top owns M1 to M7 over its whole outline, so every one of them is blocked.
if {$corner eq "lef"} {
  read_db $top_build/final.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $top_build/pukeko_cce.lef
  exit
}

# Libraries of the corner, the slice's view among them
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
read_liberty $::env(SLICE_VIEWS)/cce_slice_$corner.lib

read_db $top_build/final.odb
read_spef $top_build/final.spef

# Propagated clocks, so the view carries the top's own insertion delay
set ::clock_tree_built 1
read_sdc flow/pukeko_cce/view.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name pukeko_cce_$corner -cell_name pukeko_cce \
  $top_build/pukeko_cce_$corner.lib
