# SDF of one level at one corner, for the hand-off
# One corner to a session, as for the Liberty views.

set corner $::env(SDF_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set_thread_count $::env(SDF_THREADS)

# Libraries of the corner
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
if {$::env(SDF_SLICE_LIB) ne ""} {
  read_liberty $::env(SDF_SLICE_LIB)
}

read_db $::env(SDF_ODB)

# Functional constraints
# The parasitics go in after the SDC. Its clock references start a timing update, and a net's
# reduced model from that update would not see a load set later.
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SDF_SPEF)
report_parasitic_annotation

write_sdf -divider / -digits 4 $::env(SDF_OUT)
