# Figures of one stage of the slice at both corners, appended to reports/STAGE.rpt

proc stage_report {stage} {
  set block [ord::get_db_block]
  set report build/cce_slice/reports/$stage.rpt
  set out [open $report w]

  # Slack by corner
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $out [format "%s_setup_wns_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    puts $out [format "%s_setup_tns_ps %.1f" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    puts $out [format "%s_hold_wns_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    puts $out [format "%s_hold_tns_ps %.1f" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }

  # Cells and area
  set cells 0
  set slvt 0
  set area 0.0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[regexp {^(BUF|HB)} $name]} {
      incr buffers
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts $out "standard_cells $cells"
  puts $out "buffers $buffers"
  puts $out [format "standard_cell_area_um2 %.1f" [expr {$area / $dbu / $dbu}]]
  puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]

  # Clock arrival of the port registers against the mean of all registers. Sign-off wants each
  # within 5% of the period or 30 ps, whichever is more.
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {[dict exists $latencies core_clk]} {
    set pins [dict get $latencies core_clk]
    set port_registers [stage_port_registers]
    foreach corner {slow fast} {
      set sum 0.0
      set count 0
      dict for {pin corners} $pins {
        set sum [expr {$sum + [dict get $corners $corner]}]
        incr count
      }
      set mean [expr {$sum / $count}]
      set worst 0.0
      set worst_name ""
      set low 1.0
      set high -1.0
      dict for {pin corners} $pins {
        set time [dict get $corners $corner]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        set name [sta::get_full_name [$pin instance]]
        if {[dict exists $port_registers $name] && abs($time - $mean) > $worst} {
          set worst [expr {abs($time - $mean)}]
          set worst_name $name
        }
      }
      puts $out [format "%s_clock_latency_mean_ps %.1f" $corner [expr {1e12 * $mean}]]
      puts $out [format "%s_clock_latency_spread_ps %.1f" $corner [expr {1e12 * ($high - $low)}]]
      puts $out [format "%s_port_register_offset_ps %.1f %s" $corner [expr {1e12 * $worst}] $worst_name]
    }
  }
  close $out

  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
  puts "$stage: [exec head -20 $report]"
}

# Registers that a functional port reaches through logic alone, by instance name
proc stage_port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[regexp {^(core_clk|scan_|test_mode)} $name] || [$port getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$port getNet]
    if {$net == "NULL"} {
      continue
    }
    set input [expr {[$port getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen {}
    for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$input == [$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isSequential] || [$master isBlock]} {
            dict set found [$inst getName] 1
            continue
          }
          if {[dict exists $seen [$inst getName]]} {
            continue
          }
          dict set seen [$inst getName] 1
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net != "NULL" && [$other isOutputSignal] == $input && [$other_net getSigType] eq "SIGNAL"} {
              lappend next $other_net
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}
