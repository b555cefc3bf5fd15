# -----------------------------------------------------------------------------
# grt.tcl : SRAM pin diodes, global route, repair and antennas
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/4_2_shift_hold.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {test_mode scan_enable}]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# SRAM pin diodes
# =============================================================================
# The SRAM abstracts carry no antenna values, so a net across a macro edge
# can break the rule in the layout while check_antennas passes. A diode is
# placed beside every SRAM input pin and beside every gate that an SRAM
# output drives.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count 0

proc add_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master sram_diode_$diode_count]
  incr diode_count
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [tied $net]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lassign [$sink getAvgXY] found x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "Placed $diode_count diodes at SRAM pins"

# =============================================================================
# Clock trunk diodes
# =============================================================================
# Every ECO stage routes the double-width trunk nets again, and the last
# antenna repair (stage 5_16) comes after the last setup repair. A diode that
# it adds to a trunk routes that trunk again with new pins, which moves the
# clock of every register below it after the setup repair. A diode beside
# every gate on a trunk net gives each trunk its final pins from here on, so
# that every ECO stage times the trunk that the layout keeps, and the trunk
# needs no antenna repair later.
set trunk_diodes 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isPad] || [$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master trunk_diode_$trunk_diodes]
    incr trunk_diodes
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
}
puts "Placed $trunk_diodes diodes at clock trunk gates"

global_connect
detailed_placement
check_placement -verbose

# =============================================================================
# Global route
# =============================================================================
# Metal2 and Metal3 are kept light because crowding them slows detailed
# routing most. Clock nets stay on Metal4 and Metal5.
set_routing_layers -signal $global_route_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -congestion_iterations 50 \
  -verbose

# =============================================================================
# Repair on routed wires
# =============================================================================
# Slew at the SRAM inputs, load near the Liberty limits and the fanout that
# the SRAM pin diodes add are repaired on the global route, with margins,
# because the placement estimate would need a 66% slew margin there. The
# diodes stay out of placement, whose utilization they would count in.
estimate_parasitics -global_routing
repair_design -slew_margin 40 -cap_margin 30
set_case_analysis 0 [get_ports {test_mode scan_enable}]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {test_mode scan_enable}]
repair_timing -hold -hold_margin $hold_margin -repair_tns 100

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# =============================================================================
# Antennas
# =============================================================================
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/5_1_antennas.txt

# Diodes from antenna repair join the supply nets
global_connect

# =============================================================================
# Timing at global route
# =============================================================================
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {test_mode scan_enable}]
report_timing_summary $reports/5_1_timing.txt "Global route"

write_db $results/5_1_grt.odb
