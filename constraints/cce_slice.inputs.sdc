# cce_slice input slew, read by every mode and by the flow
# The slice's timing views carry these values as the max_transition of each input pin, so the
# top's repair and sign-off hold its nets into the slice to what the slice is closed at. The data
# and control pins keep a quarter of the kit's 320 ps below the limit for the wire to the first
# cell. The clock pin gets 80 ps rather than the kit's 60 ps clock limit, which holds at the
# typical corner, since the top's trunk taps reach 56 to 62 ps at the slow corner (top-21e).
set slice_input_slew 240
set slice_clock_slew 80
set_input_transition $slice_input_slew [all_inputs -no_clocks]
set_input_transition $slice_clock_slew [get_ports core_clk]
