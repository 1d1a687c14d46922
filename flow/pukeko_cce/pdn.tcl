# Top power grid: rails in the spine and bands, M7 straps over the whole die

read_db $::env(TOP_BUILD)/2_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rows exist only in the spine, the bands and the outer strips, so the followpin rails stay there.
# They are strapped straight up to M7 by stacked vias. Every via array up to M7 gets a cut pitch of
# 0.078 um, since the default V6 array puts cuts 34 nm apart and the rules ask for 45. The M7 straps
# are 0.288 um wide and alternate between VDD and VSS every 2.72 um, which takes about a tenth of M7
# and leaves the rest to the top's north-south wires over the slices and in the spine. Each stack
# has at most two cuts across its strap, so that it leaves a pad of about 0.12 um on M3 to M5 at
# each rail, as wide as the slice's M5 straps that its rails meet through the same kind of stack.
# Wide straps with full via arrays close the M3 tracks under them at every rail (14 tracks under a
# 0.544 um strap), and the detailed route in the spine then ends with M3 shorts and spacing misses
# against the pads. Narrow straps at half the pitch halve each rail's length between feeds, which
# more than makes up for its fewer cuts, so the static drop of the spine's cells is lower than with
# wide straps and full arrays.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 2.432 -pitch 5.44 -offset 6.304 \
  -extend_to_boundary -snap_to_grid

# The strips beside the columns' outer edges are narrower than the strap pitch, so each gets
# a VDD and VSS pair of its own.
set block [ord::get_db_block]
set halo [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set west_edge [[$block getDieArea] xMax]
set east_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
foreach {low high} [list 0 [expr {$west_edge - $halo}] [expr {$east_edge + $halo}] \
    [[$block getDieArea] xMax]] {
  set first [expr {[ord::dbu_to_microns [expr {($low + $high) / 2}]] - 0.288}]
  add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.288 -pitch 10.88 -offset $first \
    -number_of_straps 1 -extend_to_boundary -snap_to_grid
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2

# Slices
# Each slice's supply pins are its M6 straps, and the M7 straps that pass over it land on
# them.
define_pdn_grid -macro -name slices -cells cce_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(TOP_BUILD)/3_pdn.odb
