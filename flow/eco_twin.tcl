# -----------------------------------------------------------------------------
# eco_twin.tcl : twin clock buffers for far loads that include clock buffers
# -----------------------------------------------------------------------------
# release6's whole signoff run left one clock pin over 150 ps at the typical
# corner: u_core/core_reset_sync/second_stage CLK at 196 ps. Its buffer
# clkbuf_6_4_0_core_clk_core_regs drives four leaf buffers beside it and,
# 450 um away across the elastic_store SRAMs, that register and the leaf
# buffer clkbuf_leaf_360. The trim ECO's twin takes only CLK pins, so it
# left that buffer. Here the slew is read at the typical corner, which
# sign-off judges, and the far loads of a buffer may also be the inputs of
# the tree's own buffers (clkbuf_*, and gated_* of the gated subtrees). The
# twin moves the far subtree's clock, so the hold and setup ECO runs once
# more after it (stage 5_16).
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

set ::env(FLOW_EXTRACT_DB)   $results/5_13_eco_repair.odb
set ::env(FLOW_EXTRACT_SPEF) $results/5_15_eco_before
exec openroad -exit -no_init -threads [thread_count] -log $reports/5_15_extract.log \
  [file join [file dirname [info script]] extract.tcl] > /dev/null

read_db $results/5_13_eco_repair.odb

# Only the typical corner is loaded: this stage reads clock slew alone.
foreach lib [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib] {
  read_liberty $lib
}
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
read_spef $results/5_15_eco_before.spef
set_case_analysis 0 [get_ports {test_mode scan_enable}]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal $global_route_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found ix iy
  return [expr {(abs($ix - $x) + abs($iy - $y)) / double($::dbu)}]
}

# =============================================================================
# Clock pin slew at the typical corner
# =============================================================================
# Limit 150 ps, read here at 140 ps.
set slew_limit 0.140
set slow_drivers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {[get_property $pin slew_max_fall] > $slew} {
    set slew [get_property $pin slew_max_fall]
  }
  if {$slew < $slew_limit} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1} {
    set driver [sta::sta_to_db_pin $driver]
    dict set slow_drivers [[$driver getInst] getName] [$driver getInst]
    puts "Clock slew: [get_full_name $pin] at [format %.0f [expr {$slew * 1000}]] ps, driver [[$driver getInst] getName]"
  }
}
set twins 0
dict for {name inst} $slow_drivers {
  set master [$inst getMaster]
  if {![string match sg13g2_buf* [$master getName]]} {
    puts "Clock slew: $name is no buffer, left as it is"
    continue
  }
  set input_net  [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  lassign [[$inst findITerm X] getAvgXY] found x y
  set near {}
  set far {}
  foreach load_pin [input_loads $output_net] {
    if {[distance $load_pin $x $y] > 150} {
      lappend far $load_pin
    } else {
      lappend near $load_pin
    }
  }
  if {![llength $far] || ![llength $near]} {
    puts "Clock slew: $name has [llength $near] loads within 150 um and [llength $far] beyond, left as it is"
    continue
  }
  set clock_pins_only 1
  foreach load_pin $far {
    set pin_name [[$load_pin getMTerm] getName]
    if {$pin_name ne "CLK" && !($pin_name eq "A" && [regexp {^(clkbuf|gated)_} [[$load_pin getInst] getName]])} {
      set clock_pins_only 0
    }
  }
  if {!$clock_pins_only} {
    puts "Clock slew: $name has a pin other than CLK or a tree buffer's input among its far loads, left as it is"
    continue
  }
  # The twin hangs on the same net, which must stay within the fanout
  # limit; antenna diodes do not count.
  set parent_loads 0
  foreach load_pin [input_loads $input_net] {
    if {[[[$load_pin getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr parent_loads
    }
  }
  if {$parent_loads >= 8} {
    puts "Clock slew: $name's input net has $parent_loads loads, and a twin would break the fanout limit, left as it is"
    continue
  }
  lassign [centroid $far] far_x far_y
  set twin [odb::dbInst_create $block $master clock_far_twin_$twins]
  set twin_net [odb::dbNet_create $block clock_far_twin_net_$twins]
  $twin_net setSigType CLOCK
  $twin setLocation $far_x $far_y
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect $input_net
  [$twin findITerm X] connect $twin_net
  foreach load_pin $far {
    $load_pin disconnect
    $load_pin connect $twin_net
  }
  touch $input_net
  touch $output_net
  touch $twin_net
  puts "Clock slew: $name keeps [llength $near] loads, clock_far_twin_$twins takes [llength $far] at [format %.0f [expr {(abs($far_x - $x) + abs($far_y - $y)) / double($dbu)}]] um"
  incr twins
}
puts "Clock twins: $twins"

# =============================================================================
# Legalization and routing of the changed cells
# =============================================================================
set changed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  if {![dict exists $masters [$inst getName]]
      || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "Cells changed: [llength $changed]"

foreach inst $changed {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
# The trunks, with their wide rule, are routed again from their guides.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets routed again: [dict size $touched]"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_15_congestion.rpt
global_connect

set_routing_layers -signal $signal_layer_min-$signal_layer_max
detailed_route \
  -output_drc $reports/5_15_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
route_antennas $reports/5_15_eco_drc.rpt

filler_placement $fill_cells
global_connect

write_db $results/5_15_eco_twin.odb
