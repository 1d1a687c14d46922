# cce_slice input slew in the flow
# The slice's timing views carry the slow end as the max_transition of each input pin, so the top's
# repair and sign-off hold its nets into the slice to what the slice is closed at. The data and
# control pins keep a quarter of the kit's 320 ps below the limit for the wire to the first cell.
# The clock pin gets 80 ps rather than the kit's 60 ps clock limit, which holds at the typical
# corner, since the top's trunk taps reach 56 to 62 ps at the slow corner (top-21e).
#
# Hold is repaired at the fast end, an ideal edge. Closed at 240 ps for both, the slice missed
# hold by 15.8 ps at FF in sign-off on 425 input paths, whose modes drive every input from a BUFx4
# (6.5 ps), as the sign-off command wants a driving cell. A driving cell would override the
# transition here, so the flow gives both ends as transitions.
set slice_input_slew 240
set slice_clock_slew 80
set_input_transition -max $slice_input_slew [all_inputs -no_clocks]
set_input_transition -min 0 [all_inputs -no_clocks]
set_input_transition $slice_clock_slew [get_ports core_clk]
