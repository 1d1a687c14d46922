# Figures of one top stage at both corners, written to reports/STAGE.rpt

proc top_stage_report {stage} {
  set block [ord::get_db_block]
  set report $::env(TOP_BUILD)/reports/$stage.rpt
  set out [open $report w]

  # Slack by corner
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $out [format "%s_setup_wns_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    puts $out [format "%s_setup_tns_ps %.1f" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    puts $out [format "%s_hold_wns_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    puts $out [format "%s_hold_tns_ps %.1f" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }

  # Slack by clock
  foreach clock {core_clk bus_clk csr_clk} {
    foreach {corner delay} {slow max fast min} {
      set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
        -sort_by_slack -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      puts $out [format "%s_%s_%s_ps %s" $clock $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    }
  }

  # Cells and area, fill and taps left out
  set cells 0
  set slvt 0
  set buffers 0
  set area 0.0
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

  # Clock arrival at the top's registers, slices left out. Sign-off holds every register on a
  # port path within 5% of the period of the mean, at every corner.
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set port_registers [top_port_registers]
  foreach clock {core_clk bus_clk csr_clk} {
    if {![dict exists $latencies $clock]} {
      puts $out "${clock}_clock no propagated arrival"
      continue
    }
    set pins [dict get $latencies $clock]
    set window [expr {0.05 * [get_property [get_clocks $clock] period] * 1e-12}]
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} $pins {
        lappend times [dict get $corners $corner]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set worst 0.0
      set worst_name ""
      set outside 0
      set counted 0
      dict for {pin corners} $pins {
        set name [string map {\\ {}} [sta::get_full_name [$pin instance]]]
        if {![dict exists $port_registers $name]} {
          continue
        }
        incr counted
        set offset [expr {abs([dict get $corners $corner] - $mean)}]
        if {$offset > $window} {
          incr outside
        }
        if {$offset > $worst} {
          set worst $offset
          set worst_name $name
        }
      }
      puts $out [format "%s_%s_registers %d" $clock $corner [llength $times]]
      puts $out [format "%s_%s_latency_ps mean %.1f min %.1f max %.1f skew %.1f" $clock $corner \
        [expr {1e12 * $mean}] [expr {1e12 * $low}] [expr {1e12 * $high}] [expr {1e12 * ($high - $low)}]]
      puts $out [format "%s_%s_port_register_offset_ps %.1f %s (%d of %d beyond %.1f)" $clock $corner \
        [expr {1e12 * $worst}] $worst_name $outside $counted [expr {1e12 * $window}]]
    }
  }

  # Arrival at each slice's clock pin, and its internal registers' by the view's insertion
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices [$inst getName]
    }
  }
  set register_arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    dict set register_arrivals [string map {\\ {}} [sta::get_full_name [$pin instance]]] $corners
  }
  foreach corner {slow fast} {
    set insertion [top_slice_insertion $corner]
    set mean [mean_clock_arrival core_clk $corner]
    foreach inst [lsort -dictionary $slices] {
      set pin [get_pins $inst/core_clk]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk $corner]
      set times [lmap name [port_side_registers [$block findInst $inst]] {
        dict get $register_arrivals $name $corner
      }]
      puts $out [format "%s_%s_clock_pin_ps %.1f internal %.1f to %.1f, top register mean %.1f, port-side %.1f" \
        $corner $inst [expr {1e12 * $arrival}] [expr {1e12 * $arrival + [lindex $insertion 0]}] \
        [expr {1e12 * $arrival + [lindex $insertion 1]}] $mean \
        [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
  }
  close $out

  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  foreach clock {core_clk bus_clk csr_clk} {
    report_checks -path_delay max -path_group $clock -fields {fanout cap slew} -digits 1 >> $report
  }
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
  puts "$stage: [exec head -40 $report]"
}

# Top registers that launch into a slice or capture from it
proc port_side_registers {inst} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set port [get_property $pin lib_pin_name]
    if {[regexp {^(core_clk|core_rst_n|scan_en|test_mode|scan_in|scan_out)} $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set names {}
  foreach cell [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
      [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
    if {[get_property $cell ref_name] ne [[$inst getMaster] getName]} {
      dict set names [string map {\\ {}} [get_full_name $cell]] 1
    }
  }
  return [dict keys $names]
}

# Minimum and maximum clock tree path of the slice's view at one corner, in ps
proc top_slice_insertion {corner} {
  set file [open $::env(SLICE_VIEWS)/cce_slice_$corner.lib]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]*)"}]
    if {![regexp $pattern $text -> rise fall]} {
      utl::error FLW 20 "No $kind clock tree path in the slice's $corner view."
    }
    lappend values [expr {($rise + $fall) / 2.0}]
  }
  return $values
}

# Registers at the far end of a timing path from or to a functional port, by instance name
# without escapes. Scan ports, test controls, clocks and resets are left out: in the flow
# constraints test_mode is free, and its reset bypass takes each reset pin to every register.
proc top_port_registers {} {
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    if {[regexp {^(core_clk|bus_clk|csr_clk|scan_|test_mode|[a-z]+_rst_n)} [get_full_name $port]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set found [dict create]
  foreach path [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set found [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 1000000 -endpoint_path_count 16 \
      -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set found [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
    }
  }
  return $found
}
