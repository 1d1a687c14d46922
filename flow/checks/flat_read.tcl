# Both levels in one flat session at one corner: netlists, each slice copy's SPEF, a mode's SDC

source flow/checks/common.tcl
set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set process [dict get {slow SS fast FF} $corner]

# Kit and SRAM views of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Netlists
foreach variable [concat SLICE_NETLIST SLICE_SPEF [expr {$level eq "pukeko_cce" ? {TOP_NETLIST TOP_SPEF} : {}}]] {
  if {![file readable $::env($variable)]} {
    fail "cannot read $::env($variable)"
  }
}
read_verilog $::env(SLICE_NETLIST)
if {$level eq "pukeko_cce"} {
  read_verilog $::env(TOP_NETLIST)
}
if {![link_design $level]} {
  fail "cannot link $level"
}

# Parasitics, the slice's once for each copy. The fault of the flat timing check leaves out the
# last copy's, or the slice's own.
set spef_fault [expr {[info exists leave_out_spef] && $leave_out_spef}]
set slices [get_cells -quiet -filter "ref_name == cce_slice" *]
if {$level eq "pukeko_cce"} {
  if {[llength $slices] == 0} {
    fail "no cce_slice instance in the top netlist"
  }
  read_spef $::env(TOP_SPEF)
  foreach slice [expr {$spef_fault ? [lrange $slices 0 end-1] : $slices}] {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
} elseif {!$spef_fault} {
  read_spef $::env(SLICE_SPEF)
}
if {$spef_fault} {
  puts "fault planted: [expr {$level eq "pukeko_cce" ? "[get_full_name [lindex $slices end]] read" : "slice read"}] without its SPEF"
}

# Port reference of the top's own registers
# The sign-off's mean arrival leaves a hardened block's registers out, but this session sees the
# slices' registers as well, so the common SDC takes the reference from here. It picks the top
# register nearest the top's mean, as at_mean_arrival does over all of them.
if {$level eq "pukeko_cce"} {
  proc flat_port_reference {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
      fail "flat_port_reference: $clock has no propagated register arrival"
    }
    set prefixes [lmap slice $::slices {string cat [get_full_name $slice] /}]
    set top {}
    dict for {pin corners} $pins {
      set label [sta::get_full_name $pin]
      set inside 0
      foreach prefix $prefixes {
        if {[string first $prefix $label] == 0} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        dict set top $pin $corners
      }
    }
    if {![dict size $top]} {
      fail "flat_port_reference: $clock reaches no register of the top"
    }
    set corner [lindex [dict keys $means] 0]
    set top_mean [expr {[tcl::mathop::+ {*}[lmap {pin corners} $top {dict get $corners $corner}]] / [dict size $top]}]
    set ranked {}
    dict for {pin corners} $top {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} continue
      lappend ranked [list [expr {abs([dict get $rising $name $corner] - $top_mean)}] [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
      fail "flat_port_reference: $clock reaches every top register inverted"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin
    puts [format "port reference %s: %s, top registers %d at mean %.1f ps, all registers %d at mean %.1f ps" \
      $name $label [dict size $top] [expr {1e12 * $top_mean}] [dict size $pins] [expr {1e12 * [dict get $means $corner]}]]
    return [list -clock $name -reference_pin $pin]
  }
}

# Constraints as the sign-off runs read them, with the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
puts "$level, $mode mode, $corner corner ($process)[expr {[llength $slices] ? ", [llength $slices] slice copies" : ""}]"

# Parasitics on every loaded net. A driver whose net has no load has no wire, so it is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} $annotation \
    -> unannotated_count unannotated partial_count partial]} {
  fail "cannot read report_parasitic_annotation"
}
set missing {}
if {$unannotated_count > 5000} {
  fail "parasitics: $unannotated_count drivers without parasitics"
} else {
  foreach name [split [string trim $unannotated] "\n"] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "cannot find the unannotated driver $name"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -filter "direction == output" [get_full_name $net]]] > 0} {
      lappend missing $name
    }
  }
}
set partly [lmap {line name} [regexp -all -inline -line {^ (\S+)$} $partial] {set name}]
verdict parasitics [expr {[llength $missing] == 0 && $partial_count == 0}] \
  [string trim "[llength $missing] loaded nets without parasitics[expr {[llength $missing] ? " [lrange $missing 0 2]" : ""}], $partial_count drivers partly annotated [lrange $partly 0 2]"]
