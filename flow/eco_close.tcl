# -----------------------------------------------------------------------------
# eco_close.tcl : hold and setup ECO after the clock changes
# -----------------------------------------------------------------------------
# Runs three times: as stage 5_11 on the clock ECO's database, as stage 5_13
# on the trim ECO's and as stage 5_16 on the twin ECO's (FLOW_ECO_IN and
# FLOW_ECO_OUT name them).
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set eco_in  [expr {[info exists ::env(FLOW_ECO_IN)]  ? $::env(FLOW_ECO_IN)  : "5_10_eco_clock"}]
set eco_out [expr {[info exists ::env(FLOW_ECO_OUT)] ? $::env(FLOW_ECO_OUT) : "5_11_eco_close"}]
set step    [join [lrange [split $eco_out _] 0 1] _]

# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the wires it reads, and the router then stops on
# the kept wires (DRT-1010, a non-orthogonal wire).
set ::env(FLOW_EXTRACT_DB)   $results/$eco_in.odb
set ::env(FLOW_EXTRACT_SPEF) $results/${step}_eco_before
exec openroad -exit -no_init -threads [thread_count] -log $reports/${step}_extract.log \
  [file join [file dirname [info script]] extract.tcl] > /dev/null

read_db $results/$eco_in.odb

# Clock pin slew is judged at the typical corner, so it is loaded too.
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  lappend typ_libs $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
define_corners slow fast typ
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
foreach lib $typ_libs {
  read_liberty -corner typ $lib
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# Extraction
# =============================================================================
foreach {corner scale} $capacitance_scale {
  read_spef -corner $corner $results/${step}_eco_before.$corner.spef
}
read_spef -corner typ $results/${step}_eco_before.spef
set_case_analysis 0 [get_ports {test_mode scan_enable}]
report_timing_summary $reports/${step}_timing_before.txt "$eco_in database, extracted as for sign-off"
report_port_registers $reports/${step}_port_registers_before.txt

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

set moved_insts [dict create]

# =============================================================================
# Setup by sizing
# =============================================================================
# The moved leaf buffers shift the arrival at a few gated branches of the
# egress context, whose worst path had 0.012 ns. Where the antenna rounds
# follow in the same stage, the sizing keeps their margin, since no setup
# repair comes after them.
set setup_margin [expr {[lsearch -exact $antenna_repair_steps $step] < 0 ? 0.0 : $antenna_setup_margin}]
puts "Setup margin of the sizing repair: $setup_margin ns"
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -repair_tns 100

# =============================================================================
# Hold
# =============================================================================
# The clock ECO's moves and twins shift capture clocks, so hold is repaired
# once more on the extracted wires.
repair_timing -hold -hold_margin $hold_margin -repair_tns 100

# Shift hold from the scan inputs: the chain's first cell can hang deep in a
# gated tree (1.9 ns at the fast corner), which repair_timing left short in
# the last ECO. Delay cells go in series ahead of the scan pin until the fast
# corner has the margin.
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $shift_hold_margin -repair_tns 100
set chained 0
foreach path [find_timing_paths -from [all_inputs] -path_delay min -slack_max $shift_hold_margin -group_path_count 50 -endpoint_path_count 1 -corner fast] {
  set slack [get_property $path slack]
  set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
  set count [expr {int(ceil(($shift_hold_margin + 0.05 - $slack) / 0.25))}]
  set net [$endpoint getNet]
  lassign [$endpoint getAvgXY] found x y
  $endpoint disconnect
  set source $net
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] scan_in_delay_${step}_${chained}_$index]
    set cell_net [odb::dbNet_create $block scan_in_delay_net_${step}_${chained}_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $cell_net
    touch $source
    set source $cell_net
  }
  $endpoint connect $source
  touch $source
  puts "Scan input hold: [get_full_name [get_property $path endpoint]] at [format %.3f $slack] ns takes $count delay cells"
  incr chained
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_enable}]

# =============================================================================
# Legalization of the changed cells
# =============================================================================
# Unchanged cells are locked, so only new and moved cells take new sites.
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
dict for {name inst} $moved_insts {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "Cells changed or moved: [llength $changed]"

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

# The incremental route may end with some overflow round the changed cells
# (GRT-0116 stopped 5_13 of run closure1); the detailed route clears it.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${step}_congestion.rpt
global_connect

# =============================================================================
# Detailed route
# =============================================================================
set_routing_layers -signal $signal_layer_min-$signal_layer_max
detailed_route \
  -output_drc $reports/${step}_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
route_antennas $reports/${step}_eco_drc.rpt

filler_placement $fill_cells
global_connect

write_db $results/$eco_out.odb
