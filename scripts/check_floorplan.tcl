# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------
# openroad -exit -no_init scripts/check_floorplan.tcl, with FLOW_DB set to the
# placed database and, for a test case, FLOW_DEF to placements laid over it.
source [file join [file dirname [info script]] own_checks.tcl]

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

if {[info exists ::env(FLOW_DEF)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad]} {
      $inst setPlacementStatus PLACED
    }
  }
  read_def -incremental $::env(FLOW_DEF)
}

foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc [file join $flow_dir .. constraints func vtsar_chip.sdc]

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# =============================================================================
# Utilization
# =============================================================================
# Standard cells and macros over the core less the keep-out, after placement
# and before the clock tree: 53%, held within one point.
set utilization [lindex [core_utilization $block] 3]
check {abs($utilization - 0.53) <= 0.01} [format "utilization %.2f%% (target 53%% +/- 1)" [expr {100 * $utilization}]]
check {abs([$core dx] - [$core dy]) <= 4 * $dbu} [format "core is square (%.2f x %.2f um)" [um [$core dx]] [um [$core dy]]]

# =============================================================================
# Process monitor keep-out
# =============================================================================
set keep_out [odb::Rect]
$keep_out init [expr {[$core xMax] - 250 * $dbu}] [$core yMin] [$core xMax] [expr {[$core yMin] + 250 * $dbu}]

set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$keep_out xMin] && [$box yMin] <= [$keep_out yMin] && [$box xMax] >= [$keep_out xMax] && [$box yMax] >= [$keep_out yMax]} {
    set covered 1
  }
}
check {$covered} "placement blockage covers the 250 x 250 um keep-out at the core's southeast corner"

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$keep_out xMin] && [$box yMin] <= [$keep_out yMin] \
          && [$box xMax] >= [$keep_out xMax] && [$box yMax] >= [$keep_out yMax]} {
      set covered 1
    }
  }
  check {$covered} "routing blockage covers the keep-out on $layer"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keep_out]} {
    lappend intruders [$inst getName]
  }
}
check {![llength $intruders]} "no instance in the keep-out ([llength $intruders] found)"

set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keep_out]} {
    incr rows
  }
}
check {$rows == 0} "no row in the keep-out ($rows found)"

# =============================================================================
# Pad sides
# =============================================================================
proc pad_side {inst} {
  global die
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

set port_sides {
  ingress_*         west
  line_clk          west
  core_clk          west
  core_rst_n        west
  line_rst_n        west
  egress_*          east
  test_mode         east
  scan_enable       east
  bist_*            east
  fabric_tx_*       north
  fabric_rx_*       south
  fabric_clk        south
  fabric_rst_n      south
}
set misplaced {}
set ports 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} {
    continue
  }
  incr ports
  set side ""
  foreach {pattern wanted} $port_sides {
    if {[string match $pattern [$port getName]]} {
      set side $wanted
      break
    }
  }
  set pad ""
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      set pad [$iterm getInst]
    }
  }
  if {$side eq "" || $pad eq "" || [pad_side $pad] ne $side} {
    lappend misplaced [$port getName]
  }
}
check {$ports == 72} "72 signal ports ($ports found)"
check {![llength $misplaced]} "pin side of every signal port ([join $misplaced {, }])"

# Pads per side, and core supply pads 2 VDD + 1 VSS west, 1 + 2 east, 1 + 1 north and south
array set count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set side [pad_side $inst]
  incr count($side)
  incr count($side,$master)
}
foreach {side pads vdd vss} {west 20 2 1 east 21 1 2 north 23 1 1 south 26 1 1} {
  check {[info exists count($side)] && $count($side) == $pads} "$pads pads on the $side side"
  check {[info exists count($side,sg13g2_IOPadVdd)] && $count($side,sg13g2_IOPadVdd) == $vdd
    && [info exists count($side,sg13g2_IOPadVss)] && $count($side,sg13g2_IOPadVss) == $vss
    && [info exists count($side,sg13g2_IOPadIOVdd)] && $count($side,sg13g2_IOPadIOVdd) == 1
    && [info exists count($side,sg13g2_IOPadIOVss)] && $count($side,sg13g2_IOPadIOVss) == 1} \
    "$side supply pads: $vdd VDD, $vss VSS, one IOVDD and one IOVSS"
}

# =============================================================================
# Macros
# =============================================================================
array set groups {}
set rotated {}
set east_edge {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend rotated [$inst getName]
  }
  if {[um [expr {[$core xMax] - [[$inst getBBox] xMax]}]] < 100.0} {
    lappend east_edge [$inst getName]
  }
  if {[regexp {(ingress_context|cell_assembly|elastic_store|egress_context)_[0-9]+/} [$inst getName] -> group]} {
    lappend groups($group) $inst
  }
}
check {![llength $rotated]} "no macro turned by 90 degrees ([join $rotated {, }])"
check {![llength $east_edge]} "east edge macro-free for 100 um ([join $east_edge {, }])"

# Each stack is listed from its core edge inward, with the corner it fills.
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {group members corner orientations} {
  ingress_context 3 northwest {R0 MX R0}
  cell_assembly   2 northeast {R0 MX}
  elastic_store   3 southwest {MX R0 MX}
  egress_context  3 south     {MX R0 MX}
} {
  if {![info exists groups($group)] || [llength $groups($group)] != $members} {
    check 0 "$members $group macros"
    continue
  }
  set from_north [string match north* $corner]
  set stack [lsort -command [list apply {{north a b} {
    set ya [[$a getBBox] yMin]
    set yb [[$b getBBox] yMin]
    return [expr {$north ? $yb - $ya : $ya - $yb}]
  }} $from_north] $groups($group)]
  check {[lmap inst $stack {$inst getOrient}] eq $orientations} "$group stack from the edge is $orientations"

  set inside 1
  foreach inst $stack {
    set box [$inst getBBox]
    switch $corner {
      northwest { set inside [expr {$inside && [$box xMax] < $center_x && [$box yMin] > $center_y}] }
      northeast { set inside [expr {$inside && [$box xMin] > $center_x && [$box yMin] > $center_y}] }
      southwest { set inside [expr {$inside && [$box xMax] < $center_x && [$box yMax] < $center_y}] }
      south     { set inside [expr {$inside && [$box yMax] < $center_y && [$box xMax] <= [$keep_out xMin]}] }
    }
  }
  check {$inside} "$group stack in the $corner of the core"

  # The first two macros face each other across their pin channel.
  set first  [[lindex $stack 0] getBBox]
  set second [[lindex $stack 1] getBBox]
  set channel [expr {$from_north ? [$first yMin] - [$second yMax] : [$second yMin] - [$first yMax]}]
  check {[um $channel] >= 120.0} [format "$group pin channel %.1f um (at least 120)" [um $channel]]
}

# =============================================================================
# Scan chains
# =============================================================================
# Chains run from fabric_rx_data[i] to the scan-out mux of fabric_tx_data[i]:
# chains 0 to 5 on the core clock, 6 on the line clock, 7 on the fabric clock.
proc core_net {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
    foreach pad_iterm [$pad getITerms] {
      if {[[$pad_iterm getMTerm] getName] in {p2c c2p} && [$pad_iterm getNet] ne "NULL"} {
        return [$pad_iterm getNet]
      }
    }
  }
  return "NULL"
}

proc pad_of {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set clock_of [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set clocks [get_property $pin clocks]
  dict set clock_of $inst [expr {[llength $clocks] == 1 ? [get_name $clocks] : "none"}]
}

# The input pins that a net reaches, through repair buffers and delay cells
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set enable_loads [loads [core_net scan_enable]]
set stitched 0
foreach {index clock} {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 line_clk 7 fabric_clk} {
  set net [core_net "fabric_rx_data\[$index\]"]
  set length 0
  set clocks {}
  set reached ""
  while {$net ne "NULL" && $length <= 100000} {
    set next "NULL"
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr length
        if {[$inst findITerm SCE] ni $enable_loads} {
          lappend clocks "no enable"
        }
        lappend clocks [dict get $clock_of $inst]
        set next [[$inst findITerm Q] getNet]
      } elseif {$pin eq "A1" && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
        set reached $inst
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  set ends_at_mux 0
  if {$reached ne ""} {
    set pad [pad_of "fabric_tx_data\[$index\]"]
    foreach output [$reached getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach iterm [loads [$output getNet]] {
          if {[$iterm getInst] eq $pad} {
            set ends_at_mux 1
          }
        }
      }
    }
  }
  set clocks [lsort -unique $clocks]
  check {$length > 0 && $ends_at_mux && $clocks eq [list $clock]} \
    "chain $index: $length flops on $clocks, fabric_rx_data\[$index\] to fabric_tx_data\[$index\]"
  incr stitched $length
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
check {$stitched == $scan_flops && $plain_flops == 0} "every flop in a chain ($stitched of $scan_flops scan flops, $plain_flops plain flops)"

# =============================================================================
# Routing layers
# =============================================================================
check {$signal_layer_min eq "Metal1" && $signal_layer_max eq "Metal5"} "signal layers $signal_layer_min to $signal_layer_max (Metal1 to Metal5)"
set tech [ord::get_db_tech]
set max_level [[$tech findLayer Metal5] getRoutingLevel]
check {[[$tech findLayer $global_route_min] getRoutingLevel] <= $max_level} "global routing starts at $global_route_min, below Metal5"

# =============================================================================
# Verdict
# =============================================================================
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] targets missed"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
