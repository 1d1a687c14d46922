# Flow checks on a placed level: the constraints match the design and leave no endpoint
# untimed, the macros are legal and every supply pin is connected

set level $::env(LEVEL)
set_thread_count 8
source flow/common/asap7.tcl
read_db build/$level/placed.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set results {}
proc check {name passed detail} {
  global results
  lappend results [list $name $passed]
  puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# Constraints that match nothing show up as warnings while the SDC is read
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
check constraints_match [expr {[llength $warnings] == 0}] "[llength $warnings] warnings reading $::env(SDC) [lrange $warnings 0 2]"

# Endpoints without a check
utl::teeStringBegin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops]
set messages [utl::teeStringEnd]
check endpoints_constrained $clean [string map {"\n" " "} [string range $messages 0 300]]

# Macros: inside the core's die, on the manufacturing grid, fixed, overlapping nothing
set die [$block getDieArea]
set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "[$inst getName] outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "[$inst getName] off grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] [$inst getPlacementStatus]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
check macros_legal [expr {[llength $problems] == 0}] "[llength $macros] macros [lrange $problems 0 3]"

utl::teeStringBegin
set placement_failed [catch {check_placement} message]
set messages [utl::teeStringEnd]
check cells_legal [expr {!$placement_failed}] [string map {"\n" " "} [string range "$message $messages" 0 200]]

# Supplies: every power and ground pin on its net, and each net one connected grid
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check supply_pins [expr {[llength $open] == 0}] "[llength $open] unconnected [lrange $open 0 3]"
foreach net {VDD VSS} {
  set grid_failed [catch {check_power_grid -net $net} message]
  check grid_$net [expr {!$grid_failed}] [expr {$grid_failed ? $message : "one connected grid"}]
}

set failed [llength [lsearch -all -index 1 $results 0]]
puts "[expr {[llength $results] - $failed}] passed, $failed failed"
if {$failed > 0} {
  exit 1
}
