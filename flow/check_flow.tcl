# -----------------------------------------------------------------------------
# check_flow.tcl : constraints, macros and supplies of a placed database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)

read_db $results/3_3_place.odb
foreach lib $slow_libs {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures {}

# =============================================================================
# Constraints
# =============================================================================
# OpenSTA only warns about a name that matches nothing, so the make recipe
# fails on those warnings in this log.
read_sdc $::env(FLOW_SDC)
if {![check_setup -verbose]} {
  lappend failures "check_setup reports unconstrained endpoints, missing clocks or loops"
}

# =============================================================================
# Macros
# =============================================================================
set core [$block getCoreArea]
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "$name is turned by 90 degrees ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $blockages {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend failures "$name overlaps a placement blockage"
    }
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[$first getName] overlaps [$second getName]"
    }
  }
}

# Standard cell legality, including overlaps with the macros
check_placement -verbose

# =============================================================================
# Supplies
# =============================================================================
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# =============================================================================
# Verdict
# =============================================================================
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 20 "[llength $failures] flow checks failed"
}
puts "Flow checks passed ($::env(FLOW_SDC))"
