# Helpers of the own layout checks

set fault [expr {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc load_block {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip == "NULL" || [$chip getBlock] == "NULL"} {
    fail "$path holds no design"
  }
  return [$chip getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Placed cells as sign-off counts them: no macro, filler, decap or tap
proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {BLOCK CORE_SPACER CORE_WELLTAP}} {
      lappend cells $inst
    }
  }
  return $cells
}

proc slice_copies {block} {
  set copies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cce_slice"} {
      lappend copies $inst
    }
  }
  if {[llength $copies] == 0} {
    fail "no cce_slice instance in [$block getName]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies]
}

set failures 0
proc verdict {name passed detail} {
  global failures
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures
  exit [expr {$failures > 0}]
}
