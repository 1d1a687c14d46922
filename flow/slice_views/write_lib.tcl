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

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cce_slice_$::env(VIEW_CORNER) -cell_name cce_slice \
  $::env(VIEW_OUT)

# No insertion delay
# The placed slice has no clock tree and its arcs are written with ideal clocks, yet the
# model's clock tree paths come from the unbuffered clock gates (about 1 ns). The top reads
# those as insertion delay and moves every output arc of the slice that much earlier, so we
# set them to zero, as for an ideal clock. A view of the slice after its clock tree is
# written with propagated clocks instead and keeps them.
set file [open $::env(VIEW_OUT)]
set text [read $file]
close $file
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
if {[regsub -all $pattern $text {\10\20} text] != 2} {
  utl::error FLW 10 "Expected one minimum and one maximum clock tree path in the view."
}
set file [open $::env(VIEW_OUT) w]
puts -nonewline $file $text
close $file
