# Slice power grid: taps, M1 and M2 rails, M5 and M6 straps, SRAMs joined, supply pins on M6

source flow/cce_slice/settings.tcl
set_thread_count $thread_count
read_db build/cce_slice/2_floorplan.odb

# Taps and end caps, every row fragment beside the SRAMs included
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. The M6 straps are the block's supply pins, so the top joins them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M5 to M6 vias come out 34 nm apart, within V5's 33 nm rule, so they need no -cut_pitch.
# The 45 nm rule is V6's, for the vias that the top drops onto these straps from M7.
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -default -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
write_db build/cce_slice/3_pdn.odb
