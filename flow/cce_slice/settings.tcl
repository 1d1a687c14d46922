# Implementation settings of the slice, by stage

# Run
set thread_count 8

# Floorplan
# Outline for 53% starting utilization: 6,204.1 um2 of cells (after the scan swap) and 2,528.1 um2
# of SRAMs from the synthesized netlist, over a core of 123.552 x 133.380 um (52.99%)
set die_width 124.416
set die_height 134.460
set core_margin_x 0.432
set core_margin_y 0.54
set macro_halo 2.0
set ring_channel 10.0
set pin_layer M4
set pin_group_gap 1.0
set pin_corner_keepout 1.0

# Power grid
set supply_pin_layer M6
set tap_distance 25

# Scan
set scan_chain_count 16
set scan_chain_max 400
set scan_clock core_clk
set scan_enable scan_en

# Placement
set place_density 0.60
set slvt_cap 0.35
set slvt_slack_margins {300 250 200 150}

# Routing
set min_routing_layer M2
set max_routing_layer M6
