# Clock tree at the typical corner: the slew at the clock pins against the kit's 60 ps, and the
# span of every clock net (its driver to its farthest sink). It runs in a session of its own,
# since the stages load only the slow and fast corners.

set top_build $::env(TOP_BUILD)
set_thread_count $::env(TOP_THREADS)
set clock_slew_limit 60.0
set leaf_span_limit 60.0

# Typical libraries, the slice's view among them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $::env(SLICE_VIEWS)/cce_slice_typical.lib

read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics after the route, estimates before it
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set source "extracted parasitics"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimates"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slew at every clock pin of a register, a clock gate and a slice. Registers fail above the limit,
# as in sign-off's clock check. The clock gates hang one level up the tree and the slices on their
# own trunk, and the repair and sign-off hold them to their cells' and views' limits, so they are
# shown here without a verdict.
set pins [dict create register 0 gate 0 slice 0]
set worst [dict create register {0.0 -} gate {0.0 -} slice {0.0 -}]
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$master isBlock]} {
      set kind slice
    } elseif {[string match ICG* [$master getName]]} {
      set kind gate
    } elseif {[$master isSequential]} {
      set kind register
    } else {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} {
      puts "FAIL clock_slew: no timing pin for $name"
      exit 1
    }
    set slew [get_property $pin slew_max]
    dict incr pins $kind
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew $name]
    }
    if {$kind eq "register" && $slew > $clock_slew_limit} {
      lappend over [list $slew $name [$net getName]]
    }
  }
}
if {[dict get $pins register] == 0} {
  puts "FAIL clock_slew: no register clock pin found"
  exit 1
}

# Span of every leaf
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set output [$net getFirstOutput]
  if {$output == "NULL"} {
    continue
  }
  lassign [$output getAvgXY] - x y
  set span 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - pin_x pin_y
      set span [expr {max($span, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
  }
  lappend spans [list [expr {double($span) / $dbu}] [$net getName] [llength [$net getITerms]]]
}
set spans [lsort -real -decreasing -index 0 $spans]
set long 0
foreach item $spans {
  if {[lindex $item 0] > $leaf_span_limit} {
    incr long
  }
}

puts "clock nets: [llength $spans], $source, typical corner"
foreach kind {register gate slice} {
  puts [format "clock slew, %s pins: %d, worst %.1f ps at %s" $kind [dict get $pins $kind] {*}[dict get $worst $kind]]
}
puts [format "clock slew: %d register clock pins over %.0f ps" [llength $over] $clock_slew_limit]
foreach item [lsort -real -decreasing -index 0 $over] {
  puts [format "  over: %.1f ps %s on %s" {*}$item]
}
puts [format "leaf span: %d nets over %.0f um" $long $leaf_span_limit]
foreach item [lrange $spans 0 9] {
  puts [format "  span: %.1f um %s (%d pins)" {*}$item]
}
if {[llength $over] > 0} {
  puts "FAIL clock_slew: [llength $over] register clock pins over $clock_slew_limit ps at the typical corner"
  exit 1
}
puts "PASS clock_slew: every register clock pin within $clock_slew_limit ps at the typical corner"
