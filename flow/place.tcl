# -----------------------------------------------------------------------------
# place.tcl : placement with the chains, repair and legalization
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)

read_db $results/3_2_scan.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The test pins are left free here, because repair skips nets that case
# analysis holds constant and the scan enable reaches every flop.
unset_case_analysis [get_ports {test_mode scan_enable}]

set_routing_layers -signal $global_route_min-$signal_layer_max
set_global_routing_layer_adjustment $global_route_min-$signal_layer_max 0.3

# =============================================================================
# Global placement
# =============================================================================
# A fresh placement now that the chains are stitched and every flop is timed
global_placement -density $place_density -routability_driven -timing_driven

# =============================================================================
# Output registers
# =============================================================================
# Each output register, and the scan-out mux where there is one, is moved to
# the site in front of its pad, so that only a short wire lies between Q and
# the pad. Detailed placement then legalizes them there.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The instances that drive a net: any buffers or inverters on the way, then
# the source
proc drivers_of {net} {
  set found {}
  set inst [driver_of $net]
  while {$inst ne "" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    lappend found $inst
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {$inst ne ""} {
    lappend found $inst
  }
  return $found
}

set moved 0
foreach pad [$block getInsts] {
  set c2p [$pad findITerm c2p]
  if {![[$pad getMaster] isPad] || $c2p eq "NULL" || [$c2p getNet] eq "NULL"} {
    continue
  }
  lassign [pad_site $pad] x y

  set movers [drivers_of [$c2p getNet]]
  set source [lindex $movers end]
  if {[string match sg13g2_mux2* [[$source getMaster] getName]]} {
    lappend movers {*}[drivers_of [[$source findITerm A0] getNet]]
  }
  foreach inst $movers {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "Moved $moved output registers, scan-out muxes and their buffers to the pads"

# =============================================================================
# Electrical repair
# =============================================================================
estimate_parasitics -placement
repair_design

# =============================================================================
# Timing repair
# =============================================================================
# Repair sees the clock tree that is planned, so that SRAM reads and pad
# paths are judged as they will be after the tree is built. The test pins go
# back to their functional values, or the test-mode paths through the
# scan-out muxes are taken for the worst.
planned_clock_latency
set_case_analysis 0 [get_ports {test_mode scan_enable}]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {test_mode scan_enable}]

# =============================================================================
# Legalization
# =============================================================================
detailed_placement
check_placement -verbose

# Buffers from timing-driven placement and repair join the supply nets
global_connect

estimate_parasitics -placement
report_design_area

write_db $results/3_3_place.odb
