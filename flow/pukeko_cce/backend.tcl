# Settings and corners of the top's stages from the clock tree on

set top_build $::env(TOP_BUILD)
set slice_views $::env(SLICE_VIEWS)
set_thread_count $::env(TOP_THREADS)

# Clock tree
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5

# Timing repair
set setup_margin 10
set hold_margin 15
set hold_buffer_percent 30
set eco_hold_margin 5
set eco_setup_margin 2
# The ECO's route takes up the wires of the changed cells' neighbours too, and on top-24 it
# took the 152 um net from input port bus_in[451] to its first repeater from 295.1 ps, inside the
# 5% margin, to 321.9 ps at SS. Pins within 10% of the limit are repaired.
set eco_slew_margin 10
set eco_cap_margin 5
# Slew and load margins: the first routed top (top-15) had 48 pins over the 320 ps slew limit
# at the slow corner besides the slices' scan outputs, at repair on global-route parasitics
# without a margin, and top-16 still had 15 at a margin of 15%. The slice passes at 25%.
set slew_margin 25
set cap_margin 10

# Routing
# The slices block M1 to M6 over their outlines, so the top crosses them on M7 alone.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set layer_adjustment 0.25
set crossing_buffer BUFx12f_ASAP7_75t_L
set antenna_iterations 3
set route_end_iteration 64

# Fill, decaps first
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Slow and fast corners of the kit, then the slice's view of each corner
source flow/common/corners.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $slice_views/cce_slice_$corner.lib
}

# Constraints read on the parasitics in hand
# The port budgets are referred to the register whose clock arrival is nearest its clock's mean
# at every corner, and the constraints pick that register when they are read, from the
# parasitics loaded at that moment, as sign-off picks it from the extracted ones. Read before
# any parasitics, they picked another core_clk register on the routed top of commit 79c7345:
# the input paths into the stream-0 skid then showed +10.4 ps of hold at the fast corner where
# sign-off found -7.1 ps, and neither the global-route repair nor the ECO saw the miss. So the
# global route and the ECO read them once their parasitics are in place, and only then. A second
# read in one session picks a new register, but the port delays of the first read may stay beside
# it (the sign-off's helper refuses to replace some of them), and on the global route of commit
# 7575c08, which read them three times, the worst hold (the core reset synchronizer's first stage)
# went from +13.4 ps after the repair to -42.9 ps at the end of the stage.
proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}
