# Settings of the stages after placement. They live apart from settings.tcl so that a change
# here does not rebuild the floorplan and placement.

source flow/cce_slice/settings.tcl

# Clock tree
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set min_clock_routing_layer M4

# Timing repair. Every SRAM input needs 50 ps of hold at each corner, about four buffers, so
# hold repair gets more than the stock 20% of the cell count. Setup is repaired to 20 ps
# beyond zero, since the routed and extracted slice read 16 ps worse than its global route
# (slice-06).
set hold_margin 15
set setup_margin 20
set hold_buffer_percent 40

# Slew and capacitance are repaired with a margin, since extraction gave up to 12% more slew
# than the global route's estimate on the window unit's wide fanouts. With 15% the run with the
# strong scan outputs (slice-09) still had 38 pins up to 3% over at FF, on the scan enable's
# fanout in the reply queues. At 25% slice-10 passed, but slice-11 (RTL 7444f27) had 17 pins up to
# 4.4% over at FF on the same fanout in reply queue 0, whose global-route estimate was 215 ps
# against 334 ps in sign-off. At 40% the repair aims at 192 ps.
set slew_margin 40
set cap_margin 10

# Global route
set layer_adjustment 0.25
set antenna_iterations 3

# Detailed route
set route_end_iteration 64

# Fill, decaps first
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
