# Top clock tree: register trees by the tree builder, the slices' clock on a trunk of its own up
# the spine, balanced against the slice's insertion delay; then port budgets from the built tree,
# setup and hold repair at both corners, legalization

source flow/pukeko_cce/backend.tcl
source flow/pukeko_cce/stage_report.tcl
read_db $top_build/4_place.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slice clock pins off the tree
# With the slices on its net, the builder splits core_clk into a tree for cells with an
# insertion delay and one for registers. It counts the clock gates among the former and then
# delays the registers behind them by chains of up to 80 buffers (1.9 ns of latency in a trial).
# The slices get their own trunk below instead, and the builder sees registers and gates only.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm core_clk]
    lappend slice_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $slice_pins] slice clock pins taken off the tree"

# Register trees
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -repair_clock_nets -no_insertion_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gates
# The builder balances each gated tree on its own and hangs the gate on a leaf like a register,
# so the registers behind a gate (class table, merge queue entries, counters) came about 100 ps
# after the rest, and the input stage 65 ps before the mean. Each gate moves up the tree one
# level per pass while its registers stay more than 20 ps behind the ungated ones at the slow
# corner.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc registers_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        lappend found [plain_name [$inst getName]]
      }
    }
  }
  return $found
}

set gates {}
set gated [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    foreach name [registers_behind [[$inst findITerm GCLK] getNet]] {
      dict set gated $name $inst
    }
  }
}

set gate_moves 0
for {set pass 0} {$pass < 4} {incr pass} {
  set arrivals [dict create]
  set plain {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set name [plain_name [sta::get_full_name [$pin instance]]]
    set time [expr {1e12 * [dict get $corners slow]}]
    if {[dict exists $gated $name]} {
      dict lappend arrivals [[dict get $gated $name] getName] $time
    } else {
      lappend plain $time
    }
  }
  set target [expr {[tcl::mathop::+ {*}$plain] / [llength $plain]}]
  set moved 0
  foreach gate $gates {
    set times [dict get $arrivals [$gate getName]]
    set excess [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
    set clock_pin [$gate findITerm CLK]
    set output [[$clock_pin getNet] getFirstOutput]
    if {$excess < 20.0 || $output == "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
      continue
    }
    set driver [$output getInst]
    set parent [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    incr moved
  }
  puts [format "cts: pass %d, ungated registers at %.1f ps, %d clock gates moved up" $pass $target $moved]
  incr gate_moves $moved
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}

# Added clock buffers
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set buffer_width [$buffer_master getWidth]

proc clock_buffer {name input x y} {
  global block buffer_master buffer_width
  set inst [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - $buffer_width / 2}] $y
  $inst setPlacementStatus PLACED
  return $net
}

# Leaf spans
# The builder's clusters can leave a few registers far from their leaf: on top-21 three dispatch
# taps of the spine hung 111 um below a leaf whose other sinks lay 35 um above it, and their
# clock pins reached 180 ps of slew at the typical corner against the kit's 60 ps. A register
# more than leaf_reach from its leaf's driver moves to the nearest leaf of the same branch (the
# same clock gate or the same clock port above it), or else to a new buffer at the centre of the
# far registers, driven from the leaf's own input so that they keep the leaf's depth. Clock gates
# stay where the passes above put them: on a leaf they would come a level later again.
set leaf_reach [expr {60 * $dbu}]

proc tree_root {net} {
  while {1} {
    set output [$net getFirstOutput]
    if {$output == "NULL"} {
      return [$net getName]
    }
    set inst [$output getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] - pin_x pin_y
  return [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
}

set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set output [$net getFirstOutput]
  if {$output == "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] > 0} {
    lassign [$output getAvgXY] - x y
    dict set leaves [$net getName] [list $net $x $y [tree_root $net] $registers]
  }
}

set moved_sinks 0
set split_buffers 0
dict for {name leaf} $leaves {
  lassign $leaf net x y root registers
  set far {}
  foreach iterm $registers {
    if {[distance $iterm $x $y] <= $leaf_reach} {
      continue
    }
    set best ""
    set best_distance $leaf_reach
    dict for {other candidate} $leaves {
      lassign $candidate other_net other_x other_y other_root
      if {$other eq $name || $other_root ne $root} {
        continue
      }
      set d [distance $iterm $other_x $other_y]
      if {$d <= $best_distance} {
        set best $other_net
        set best_distance $d
      }
    }
    if {$best eq ""} {
      lappend far $iterm
      continue
    }
    puts [format "cts: %s moves from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] $name \
      [expr {[distance $iterm $x $y] / $dbu}] [$best getName] [expr {$best_distance / $dbu}]]
    $iterm disconnect
    $iterm connect $best
    incr moved_sinks
  }
  if {[llength $far] > 0} {
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] - pin_x pin_y
      set sum_x [expr {$sum_x + $pin_x}]
      set sum_y [expr {$sum_y + $pin_y}]
    }
    set driver [[$net getFirstOutput] getInst]
    set split [clock_buffer clkbuf_leaf_split_$split_buffers [[$driver findITerm A] getNet] \
      [expr {int($sum_x / [llength $far])}] [expr {int($sum_y / [llength $far])}]]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $split
    }
    puts "cts: [llength $far] registers of $name on a new buffer clkbuf_leaf_split_$split_buffers"
    incr split_buffers
  }
}
puts "cts: $moved_sinks registers moved to a nearer leaf, $split_buffers leaves split"
estimate_parasitics -placement

# Port registers
# Sign-off holds every register on a port path within 5% of the period of the mean of its
# clock's registers. On top-22 the input skid buffers of stream 0, in the south band beside
# the spine, hung on leaves two long hops below their branch: 36 ps after the mean on these
# estimates, 52 ps at global route and 55.6 ps at the fast corner after extraction, against
# 55.55 ps, with two of their input paths 6 ps short of hold. A leaf that holds a port
# register more than port_reach after the mean is driven instead from a new buffer at the
# centre of such leaves, fed from the net three levels above the leaf, which takes one level
# of the tree and its long wire off their path. A new buffer for each leaf, fed two levels
# above it, took the skid only from 36 to 31 ps at the fast corner on top-22's tree, since
# eleven new loads slowed the branch that they shared.
set port_reach 25.0
set port_registers [top_port_registers]
set late [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin corners} $pins {
    lappend times [expr {1e12 * [dict get $corners slow]}]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict for {pin corners} $pins {
    set name [plain_name [sta::get_full_name [$pin instance]]]
    set offset [expr {1e12 * [dict get $corners slow] - $mean}]
    if {$offset <= $port_reach || ![dict exists $port_registers $name]} {
      continue
    }
    set clock_pin [sta::sta_to_db_pin $pin]
    if {$clock_pin == "NULL" || [$clock_pin getNet] == "NULL"} {
      continue
    }
    set leaf [$clock_pin getNet]
    dict incr late [$leaf getName]
    dict set late_offset [$leaf getName] $offset
  }
}
proc buffer_input {net} {
  if {$net == "NULL"} {
    return "NULL"
  }
  set output [$net getFirstOutput]
  if {$output == "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
    return "NULL"
  }
  return [[[$output getInst] findITerm A] getNet]
}
set groups [dict create]
dict for {leaf_name count} $late {
  set leaf [$block findNet $leaf_name]
  set above [buffer_input [buffer_input [buffer_input $leaf]]]
  if {$above == "NULL"} {
    puts "cts: leaf $leaf_name with $count late port registers has no tree three levels above it"
    continue
  }
  puts [format "cts: leaf %s, %d port registers up to %.1f ps after the mean" $leaf_name $count \
    [dict get $late_offset $leaf_name]]
  dict lappend groups [$above getName] [[$leaf getFirstOutput] getInst]
}
set port_buffers 0
dict for {above_name drivers} $groups {
  set sum_x 0
  set sum_y 0
  foreach driver $drivers {
    lassign [[$driver findITerm A] getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  # The buffer at the leaves' centre is fed by a buffer of its own beside the branch's driver,
  # so that its long wire hangs on that buffer alone. On top-24 the wire, about 100 um, hung
  # on clknet_3_0_0_core_clk beside the class table's sixteen clock gates, whose clock pins then
  # saw 119 ps of slew at FF on the routed top and 152 ps after the ECO's route, which moved
  # the capture clock of six scan paths 12 ps later and left them short of hold in sign-off.
  set above [$block findNet $above_name]
  lassign [[$above getFirstOutput] getAvgXY] - source_x source_y
  set feed [clock_buffer clkbuf_port_feed_$port_buffers $above $source_x $source_y]
  set net [clock_buffer clkbuf_port_$port_buffers $feed \
    [expr {int($sum_x / [llength $drivers])}] [expr {int($sum_y / [llength $drivers])}]]
  foreach driver $drivers {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
  }
  puts "cts: [llength $drivers] leaves on clkbuf_port_$port_buffers, driven from $above_name"
  incr port_buffers
}
if {$port_buffers > 0} {
  estimate_parasitics -placement
}
puts "cts: $port_buffers buffers for leaves with late port registers"

# Slice trunk
# A buffer at the foot of the spine drives a trunk up its middle, and a tap in each row drives
# the clock pins of that row's two slices. The slice's registers see the clock its insertion
# delay after the pin (the view's clock tree paths), so the pins must lead the top's registers
# by that much. The tree builder reads only the view's maximum, so we balance to the middle of
# the minimum and maximum.
proc top_insertion_ps {corner} {
  lassign [top_slice_insertion $corner] low high
  return [expr {($low + $high) / 2.0}]
}

set spine_left 0
set spine_right [[$block getDieArea] xMax]
set rows [dict create]
foreach iterm $slice_pins {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
  if {$index % 2 == 0} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
  dict lappend rows [expr {$index / 2}] $iterm
}
set spine_middle [expr {($spine_left + $spine_right) / 2}]
# The trunk has a repeater every 70 um, as the tree builder spaces its own, and a tap leaves it
# at each row's clock pins.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_step [expr {70 * $dbu}]
set trunk_y [expr {[$port_box yMax] + 6 * $dbu}]
set trunk [clock_buffer clkbuf_slice_trunk_0 [$block findNet core_clk] $spine_middle $trunk_y]
set segment 0
set taps [dict create]
foreach row [lsort -integer [dict keys $rows]] {
  set iterms [dict get $rows $row]
  lassign [[lindex $iterms 0] getAvgXY] - - pin_y
  set pin_y [expr {int($pin_y)}]
  while {$pin_y - $trunk_y > $trunk_step} {
    set trunk_y [expr {$trunk_y + $trunk_step}]
    set trunk [clock_buffer clkbuf_slice_trunk_[incr segment] $trunk $spine_middle $trunk_y]
  }
  set tap [clock_buffer clkbuf_slice_row$row $trunk $spine_middle $pin_y]
  foreach iterm $iterms {
    $iterm connect $tap
  }
  dict set taps $row [$block findInst clkbuf_slice_row$row]
}
estimate_parasitics -placement

# Rows
# Delay buffers go ahead of a row's tap or at the root of the register trees, one buffer's
# delay at a time.
set step_ps 17.0
set delay_index 0
proc pin_arrival_ps {iterm corner} {
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/core_clk]
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk $corner]}]
}

proc delay_ahead_of {driver count} {
  global delay_index
  set input [[$driver findITerm A] getNet]
  lassign [[$driver findITerm A] getAvgXY] - x y
  for {set index 0} {$index < $count} {incr index} {
    set input [clock_buffer clkbuf_balance_$delay_index $input [expr {int($x)}] [expr {int($y)}]]
    incr delay_index
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $input
}

# Each row's slices are balanced against the top registers that launch into them or capture
# from them (that row's dispatch taps and merge registers), since those pairs make up every path
# across the boundary. On top-17e the mean of all the top's registers lay 1 to 20 ps after them.
set row_registers [dict create]
dict for {row iterms} $rows {
  set names {}
  foreach iterm $iterms {
    lappend names {*}[port_side_registers [$iterm getInst]]
  }
  dict set row_registers $row [lsort -unique $names]
}

proc row_lead_ps {} {
  global rows row_registers
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    dict set arrivals [plain_name [sta::get_full_name [$pin instance]]] [expr {1e12 * [dict get $corners slow]}]
  }
  set leads [dict create]
  dict for {row iterms} $rows {
    set times [lmap name [dict get $row_registers $row] {dict get $arrivals $name}]
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set pins [lmap iterm $iterms {pin_arrival_ps $iterm slow}]
    set slices [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [top_insertion_ps slow]}]
    puts [format "cts: row %d, %d port-side registers at %.1f ps, slice registers at %.1f ps" \
      $row [llength $times] $target $slices]
    dict set leads $row [expr {$target - $slices}]
  }
  return $leads
}

# Balance
# A row whose slices would come late delays the register trees at their root, which moves
# every row's target; the rest take delay buffers ahead of their tap. Each round adds what the
# remaining difference at the slow corner calls for.
for {set round 0} {$round < 6} {incr round} {
  set leads [row_lead_ps]
  set earliest [tcl::mathfunc::min {*}[dict values $leads]]
  if {$earliest < -$step_ps / 2} {
    set count [expr {int(ceil(-$earliest / $step_ps))}]
    puts "cts: $count delay buffers at the register trees' root"
    delay_ahead_of [$block findInst clkbuf_0_core_clk] $count
    estimate_parasitics -placement
    continue
  }
  set added 0
  dict for {row lead} $leads {
    set count [expr {int(round($lead / $step_ps))}]
    if {$count > 0} {
      puts "cts: row $row, $count delay buffers"
      delay_ahead_of [dict get $taps $row] $count
      incr added $count
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "cts: $delay_index balance buffers"
detailed_placement
estimate_parasitics -placement
top_stage_report 5_cts_tree

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
top_stage_report 5_cts_before_repair

# Repair at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
top_stage_report 5_cts
write_db $top_build/5_cts.odb
