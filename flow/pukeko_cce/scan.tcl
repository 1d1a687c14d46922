# Scan insertion of the top: flop swap without the reset synchronizers, and chains of the top's
# own flops, one clock domain at a time. The helpers come from the slice's scan script.

source flow/common/scan.tcl

# Every plain flop becomes the scan flop of the same size and Vt, except those whose name
# matches one of the patterns. Reset synchronizers stay plain, since test mode bypasses them.
proc top_scan_swap {flop_map enable_port exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $enable_port]
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> flop suffix]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      incr kept
      continue
    }
    if {![dict exists $flop_map $flop]} {
      error "scan: no scan equivalent for $name ($master_name)"
    }
    set scan_master [$db findMaster [dict get $flop_map $flop]$suffix]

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
  return [list $swapped $kept]
}

# Chains of one clock domain, stitched by location. The domain's flops are cut into bands of
# equal count from south to north. Inside its band a chain runs along strips 20 rows high,
# alternately east and west, and the last strip runs east, since the output port is on the
# east edge. A chain never ends on the first stage of a synchronizer, because the crossing
# check would then see the chain as a second path into it. Returns the chain lengths and the
# height of the first and last flop of each chain, by port name.
proc top_scan_stitch {clock_port first_chain chain_count chain_max} {
  set block [ord::get_db_block]
  set strip [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[scan_clock_root [$inst findITerm CLK]] == $clock_port} {
      lassign [scan_center $inst] x y
      lappend flops [list $inst $x $y [expr {$y / $strip}]]
    }
  }
  set count [llength $flops]
  if {$count > $chain_count * $chain_max} {
    error "scan: $count flops of $clock_port do not fit $chain_count chains of $chain_max"
  }

  set flops [lsort -integer -index 2 $flops]
  set lengths {}
  set ends [dict create]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $count / $chain_count}]
    set band [lrange $flops $start [expr {$end - 1}]]
    set start $end

    set strips [lsort -integer -unique [lmap flop $band {lindex $flop 3}]]
    set order {}
    foreach strip_index $strips {
      set members [lsearch -all -inline -integer -index 3 $band $strip_index]
      if {([llength $strips] - [lsearch $strips $strip_index]) % 2 == 1} {
        lappend order {*}[lsort -integer -index 1 $members]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 1 $members]
      }
    }
    set last [expr {[llength $order] - 1}]
    if {$last > 0 && [string match *_sync/stage1* [[lindex $order $last 0] getName]]} {
      set order [lreplace $order [expr {$last - 1}] $last \
        [lindex $order $last] [lindex $order [expr {$last - 1}]]]
    }

    set index [expr {$first_chain + $chain}]
    set previous [scan_port_net $block "scan_in\[$index\]"]
    foreach flop $order {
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

    scan_drive_port "scan_out\[$index\]" $previous [lindex $order end 0]
    lappend lengths [llength $order]
    dict set ends "scan_in\[$index\]" [lindex $order 0 2]
    dict set ends "scan_out\[$index\]" [lindex $order end 2]
  }
  return [list $lengths $ends]
}

# A slice chain whose port is on the far edge crosses the die in a channel, which holds no
# cells, so placement drops its buffers far from the wire (up to 120 um in a trial run). We
# give each such crossing two repeaters of our own, one at each edge of the spine, at the
# height of the port's channel or band, and keep repair off its nets. With one repeater in the
# middle of the spine (top-22), each leg ran about 160 um and the routed top had four repeater
# and crossing-buffer inputs at 379 to 400 ps of slew against 320 ps, none of which the
# post-route ECO could repair, since a channel holds no cell. At the spine's edges the longest
# leg is the slice column and its strip, about 127 um.
# Buffers on the nets from a port to its slice pin
proc crossing_buffers {port} {
  set found {}
  foreach net [nets_to_slice_pin $port] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [lsearch -exact $found $inst] < 0} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc top_scan_crossings {repeater} {
  set block [ord::get_db_block]
  set spine_left 0
  set spine_right [[$block getDieArea] xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
      set box [$inst getBBox]
      if {$index % 2 == 0} {
        set spine_left [expr {max($spine_left, [$box xMax])}]
      } else {
        set spine_right [expr {min($spine_right, [$box xMin])}]
      }
    }
  }
  set inset [ord::microns_to_dbu 3.0]
  set west_x [ord::dbu_to_microns [expr {$spine_left + $inset}]]
  set east_x [ord::dbu_to_microns [expr {$spine_right - $inset}]]
  set die_middle [expr {[[$block getDieArea] xMax] / 2}]

  set count 0
  set repeaters 0
  foreach {pattern far_column} {{^scan_in\[} 1 {^scan_out\[} 0} {
    foreach name [ports $pattern] {
      set port [$block findBTerm $name]
      set slice_pin [slice_pin_of_port $port]
      if {$slice_pin == ""} {
        continue
      }
      regexp {g_slice\\?\[(\d+)\\?\]} [[$slice_pin getInst] getName] -> index
      if {$index % 2 != $far_column} {
        continue
      }

      # Buffers from global placement come out first. Each name is checked, since
      # remove_buffers with a name that matches nothing takes every buffer of the design.
      set buffers {}
      foreach net [nets_to_slice_pin $port] {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers [$inst getName]
          }
        }
      }
      set buffers [lsort -unique $buffers]
      foreach buffer $buffers {
        if {[llength [get_cells -quiet $buffer]] != 1} {
          error "scan: buffer $buffer of $name not found by name"
        }
      }
      if {[llength $buffers] > 0} {
        remove_buffers {*}$buffers
      }

      # Both repeaters go on the port's net; the one that ends up beside the port takes the
      # spine edge on the port's side.
      set box [[lindex [$port getBPins] 0] getBBox]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      # The command makes each name unique with a suffix of its own, so the new repeater is
      # found as the buffer that the crossing did not have before.
      set pair {}
      foreach side {0 1} {
        set before [crossing_buffers $port]
        set net [$port getNet]
        insert_buffer -buffer_cell $repeater -net [get_nets [$net getName]] -location [list $west_x $y] \
          -buffer_name scan_repeater_$repeaters -net_name scan_crossing_$repeaters
        set new {}
        foreach inst [crossing_buffers $port] {
          if {[lsearch -exact $before $inst] < 0} {
            lappend new $inst
          }
        }
        if {[llength $new] != 1} {
          error "scan: [llength $new] new buffers on the crossing of $name, not 1"
        }
        lappend pair [lindex $new 0]
        incr repeaters
      }
      set port_net [$port getNet]
      set near ""
      foreach inst $pair {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq $port_net} {
            set near $inst
          }
        }
      }
      if {$near eq ""} {
        error "scan: no repeater of $name is on its port's net"
      }
      set far [lindex $pair [expr {1 - [lsearch -exact $pair $near]}]]
      if {[$box xMin] < $die_middle} {
        set near_x $west_x
        set far_x $east_x
      } else {
        set near_x $east_x
        set far_x $west_x
      }
      set width [[$near getMaster] getWidth]
      $near setLocation [expr {[ord::microns_to_dbu $near_x] - $width / 2}] [ord::microns_to_dbu $y]
      $far setLocation [expr {[ord::microns_to_dbu $far_x] - $width / 2}] [ord::microns_to_dbu $y]
      set kept {}
      foreach net [nets_to_slice_pin $port] {
        lappend kept [$net getName]
      }
      if {[llength $kept] != 3} {
        error "scan: $name reaches its slice pin through [llength $kept] nets, not 3"
      }
      set_dont_touch [get_nets $kept]
      incr count
    }
  }
  return $count
}
