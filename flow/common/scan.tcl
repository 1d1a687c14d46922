# Scan insertion on the database: flop swap, clock-gate test enables and chain stitching

proc scan_port_net {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port == "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

# Replace every plain flop by the scan flop of the same size and Vt, keeping its name
proc scan_swap_flops {flop_map enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $enable_port]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> flop suffix]} {
      continue
    }
    if {![dict exists $flop_map $flop]} {
      error "scan: no scan equivalent for [$inst getName] ($master_name)"
    }
    set scan_master [$db findMaster [dict get $flop_map $flop]$suffix]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

# Clock gates must pass the clock in shift, so their test enable goes to the scan enable
proc scan_connect_clock_gates {enable_port} {
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $enable_port]
  set moved 0

  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] != $enable_net} {
      $test_enable disconnect
      $test_enable connect $enable_net
      incr moved
    }
  }
  return $moved
}

# Port at the root of a clock pin, followed back through clock gates and buffers
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] == "INPUT"} {
        return [$port getName]
      }
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set source [$inst findITerm CLK]
    if {$source == "NULL"} {
      set source [$inst findITerm A]
    }
    if {$source == "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch the scan flops of one clock domain into chains by location. The domain's flops are
# cut into horizontal bands of equal count, one chain each, south to north. A chain runs east
# along the lower half of its band and back west along the upper half, so both of its ends
# lie at the west side, where the scan ports are.
proc scan_stitch_chains {clock_port first_chain chain_count chain_max} {
  set block [ord::get_db_block]

  set flops {}
  set others 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[scan_clock_root [$inst findITerm CLK]] == $clock_port} {
      lassign [scan_center $inst] x y
      lappend flops [list $inst $x $y]
    } else {
      incr others
    }
  }
  if {$others > 0} {
    error "scan: $others scan flops are not clocked from $clock_port"
  }

  set count [llength $flops]
  if {$count > $chain_count * $chain_max} {
    error "scan: $count flops do not fit $chain_count chains of $chain_max"
  }

  set flops [lsort -integer -index 2 $flops]
  set lengths {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $count / $chain_count}]
    set band [lrange $flops $start [expr {$end - 1}]]
    set start $end

    set half [expr {([llength $band] + 1) / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]

    set index [expr {$first_chain + $chain}]
    set previous [scan_port_net $block "scan_in\[$index\]"]
    foreach flop [concat $outward $inward] {
      set inst [lindex $flop 0]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] != "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous

      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    scan_drive_port "scan_out\[$index\]" $previous [lindex $flop 0]
    lappend lengths [llength $band]
  }
  return $lengths
}

# Drive a scan output port from the end of its chain through a buffer of its own. Before the
# chains, the port hangs on a tie buffer whose net carries the port's name. That net and its
# buffer go with the port: left in place, the written netlist gives the net the port's name
# and two drivers, which ties the chain's last flop output to 0 in every reader.
proc scan_drive_port {port_name chain_net last_flop} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port == "NULL"} {
    error "scan: no port $port_name"
  }

  set old_net [$port getNet]
  if {$old_net != "NULL"} {
    $port disconnect
    set drivers {}
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $old_net
    } else {
      $old_net rename "[$old_net getName]_tied"
    }
  }

  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] \
    "[string map {[ _ ] {}} $port_name]_buffer"]
  set net [odb::dbNet_create $block $port_name]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $net
  $port connect $net
  $buffer setLocation [[$last_flop getBBox] xMin] [[$last_flop getBBox] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Tie cells left driving nothing once the scan outputs have their chains
proc scan_remove_idle_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net != "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}
