# -----------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock taps and repair
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/3_3_place.odb
read_corner_libraries
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_case_analysis [get_ports {test_mode scan_enable}]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# =============================================================================
# Clock pad buffers
# =============================================================================
# Each clock pad drives one large buffer at the core edge, which starts the
# trunk. Its input net and the trunk carry the double-width rule.
create_ndr -name clock_trunk -width {*2} -spacing {*2}

set trunk_nets {}
foreach clock {core_clk line_clk fabric_clk} {
  set port [$block findBTerm $clock]
  set pad ""
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  set pad_net [[$pad findITerm p2c] getNet]
  lassign [pad_site $pad] x y
  insert_buffer -net [$pad_net getName] -buffer_cell $clock_pad_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${clock}_pad_buffer -net_name ${clock}_trunk
  lappend trunk_nets [$pad_net getName] ${clock}_trunk
}

# =============================================================================
# SRAM clock pins
# =============================================================================
# The SRAM clock pins leave the register tree, so that they can be hung
# from an earlier point of it once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# =============================================================================
# Register trees
# =============================================================================
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_pad_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# SRAM clock taps
# =============================================================================
# Each SRAM gets a buffer beside its clock pins, driven from the tree net
# whose arrival places the pins sram_advance ahead of the register mean at
# the slow corner. A wrong guess is corrected once from the measured arrival.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + [arrival $pin]}]
    incr count
  }
  return [expr {$total / $count}]
}

set core_mean [register_mean core_clk]
set target    [expr {$core_mean - $sram_advance}]
puts [format "core_clk register mean %.3f ns, SRAM target %.3f ns" $core_mean $target]

# Tree nets: the trunk and every clock buffer output of the core tree
set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf* $name] && $name ne "core_clk_pad_buffer"} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/X]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"} {
    continue
  }
  lappend taps [list [$output getNet] [arrival $pin] {*}[$inst getLocation]]
}

set tap_index 0
set tap_log [open $reports/sram_clock_taps.txt w]
puts $tap_log [format "%-50s %9s %9s %9s" "SRAM" "Tap (ns)" "Pin (ns)" "Advance"]
set by_inst [dict create]
foreach {iterm net_name} $sram_clock_pins {
  dict lappend by_inst [$iterm getInst] $iterm
}
dict for {inst pins} $by_inst {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set buffer_name sram_clock_buffer_$tap_index
  set net_name    sram_clock_$tap_index
  incr tap_index

  set net    [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $buffer_name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # Predicted pin arrival: tap arrival, the local buffer and the wire to it
  set skip {}
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    set best ""
    set best_cost Inf
    foreach tap $taps {
      lassign $tap tap_net tap_arrival x y
      if {$tap_net in $skip} {
        continue
      }
      set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set predicted [expr {$tap_arrival + 0.20 + 0.0004 * $length}]
      set cost [expr {abs($predicted - $target) + 0.0002 * $length}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $best 0]
    estimate_parasitics -placement
    set measured [arrival [get_pins "[$inst getName]/[[[lindex $pins 0] getMTerm] getName]"]]
    set advance [expr {[register_mean core_clk] - $measured}]
    if {$advance >= $sram_advance_min && $advance <= $sram_advance_max} {
      break
    }
    lappend skip [lindex $best 0]
    set target [expr {$target + ($sram_advance - $advance)}]
  }
  puts $tap_log [format "%-50s %9.3f %9.3f %9.3f" [$inst getName] [lindex $best 1] $measured $advance]
}
close $tap_log

foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# =============================================================================
# Legalization
# =============================================================================
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Repair after the tree
# =============================================================================
# The constraints are read again with the tree built, so that port budgets
# count from the real clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {test_mode scan_enable}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup is repaired with the test pins at their functional values. Hold is
# repaired with them free, so that the shift paths are covered too.
set_case_analysis 0 [get_ports {test_mode scan_enable}]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {test_mode scan_enable}]
repair_timing -hold -hold_margin $hold_margin -repair_tns 100

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.txt
report_port_registers $reports/4_cts_port_registers.txt
set_case_analysis 0 [get_ports {test_mode scan_enable}]
report_timing_summary $reports/4_cts_timing.txt "Clock trees built, placement parasitics, slow and fast corners"
report_design_area

write_db $results/4_cts.odb
