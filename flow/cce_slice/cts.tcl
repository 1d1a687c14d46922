# Slice clock tree: BUFx12 tree on M5 wire estimates, SRAM clocks on the register tree, then
# port budgets from the built tree, setup and hold repair at both corners, legalization

source flow/cce_slice/backend_settings.tcl
set_thread_count $thread_count
source flow/common/corners.tcl
source flow/cce_slice/stage_report.tcl
read_db build/cce_slice/4_place.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_sdc constraints/cce_slice.flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# SRAM clock pins off the tree. The builder would give the SRAMs a macro tree of their own,
# which lands well before the flops and costs hundreds of hold buffers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend sram_clocks $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# Tree
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# SRAM clock buffers. Each SRAM gets a buffer of its own beside its clock pins, fed one level
# above the nearest ungated leaf buffer, so that its clock arrives a little ahead of the
# registers. That helps the loop paths, which start at the ring SRAMs, and the 50 ps hold of
# the SRAM inputs. Hung straight on a leaf net, 40 to 60 um away and shared by several SRAMs,
# the pins saw a 400 ps slew and a clock 220 ps after the registers, and a buffer at leaf
# depth still put them 40 to 50 ps after the mean of the registers.
proc ungated_leaf_buffers {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set has_register 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^BUF} [$master getName]]} {
          # A dummy load of the tree builder is a buffer whose output has no net.
          set out_net [[[$iterm getInst] findITerm Y] getNet]
          if {$out_net ne "NULL"} {
            lappend next $out_net
          }
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
          set has_register 1
        }
      }
      if {$has_register} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend leaves [$iterm getInst]
          }
        }
      }
    }
    set nets $next
  }
  return $leaves
}

set leaves [ungated_leaf_buffers core_clk]
set sram_pins {}
foreach {iterm net_name} $sram_clocks {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set index 0
dict for {sram_name pins} $sram_pins {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }

  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [[$leaf findITerm A] getAvgXY] - leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # The buffer goes just outside the SRAM's keep-out, level with its pins
  set box [[$block findInst $sram_name] getBBox]
  set halo [expr {round(($macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
  set buffer_x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $halo - [$buffer_master getWidth] : [$box xMax] + $halo}]
  set feed [[$best findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {max(0, $buffer_x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s, %.1f um from the nearest leaf" $sram_name [$buffer getName] \
    [$feed getName] [expr {$best_distance / 1000.0}]]
  incr index
}

estimate_parasitics -placement
detailed_placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/cce_slice.flow.sdc
source flow/cce_slice/flow_timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
stage_report 5_cts
write_db build/cce_slice/5_cts.odb
