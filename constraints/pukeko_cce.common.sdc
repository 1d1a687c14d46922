# Pukeko-CCE drivers, loads, derates, chain map and clock references, read by every mode after its
# clocks and case analysis

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs sit inside the slices and have typical views only. Their arcs carry twice the derate of
# the standard cells wherever a session times through them.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Scan chain map
# The slices' chains come first, then the top's own core_clk chains. The three bus_clk chains and
# the one csr_clk chain are the last four.
set chains [llength [get_ports scan_in]]
set scan_inputs [dict create core_clk {} bus_clk {} csr_clk {}]
set scan_outputs [dict create core_clk {} bus_clk {} csr_clk {}]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $chains - 1} {
    set clock csr_clk
  } elseif {$chain >= $chains - 4} {
    set clock bus_clk
  } else {
    set clock core_clk
  }
  dict lappend scan_inputs $clock "scan_in\[$chain\]"
  dict lappend scan_outputs $clock "scan_out\[$chain\]"
}

# Clock references
# A flat session of both levels (the flat timing check) defines flat_port_reference, which takes
# the mean over the top's own registers, as at_mean_arrival does here with the slices hardened.
source /opt/signoff/sdc.tcl
set reference [dict create]
foreach clock {core_clk bus_clk csr_clk} {
  if {[info commands flat_port_reference] ne ""} {
    dict set reference $clock [flat_port_reference $clock]
  } else {
    dict set reference $clock [at_mean_arrival $clock]
  }
}
