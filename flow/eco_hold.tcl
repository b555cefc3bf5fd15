# -----------------------------------------------------------------------------
# eco_hold.tcl : hold ECO on the routed database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

# Extraction runs in a session of its own, as in the sizing ECO.
set ::env(FLOW_EXTRACT_DB)   $results/5_4_eco_size.odb
set ::env(FLOW_EXTRACT_SPEF) $results/5_5_eco_before
exec openroad -exit -no_init -threads [thread_count] -log $reports/5_5_extract.log \
  [file join [file dirname [info script]] extract.tcl] > /dev/null

read_db $results/5_4_eco_size.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# =============================================================================
# Extraction
# =============================================================================
foreach {corner scale} $capacitance_scale {
  read_spef -corner $corner $results/5_5_eco_before.$corner.spef
}
set_case_analysis 0 [get_ports {test_mode scan_enable}]
report_timing_summary $reports/5_5_timing_before.txt "Sizing ECO database, extracted as for sign-off"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# =============================================================================
# Hold repair
# =============================================================================
# The ECO route moved wires after the first round's hold repair, and 33 core
# endpoints behind the SRAM outputs came back up to 0.04 ns short.
remove_fillers
set_routing_layers -signal $global_route_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

repair_timing -hold -hold_margin $hold_margin -repair_tns 100
set_case_analysis 1 [get_ports {test_mode scan_enable}]
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
set_case_analysis 0 [get_ports {test_mode scan_enable}]

# =============================================================================
# Legalization of the new cells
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

set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# The router also rips up wires next to the changed cells, and once left
# the fabric clock trunk with its pad buffer pin unconnected (DRT-0206).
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

global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_5_congestion.rpt
global_connect

# =============================================================================
# Detailed route
# =============================================================================
set_routing_layers -signal $signal_layer_min-$signal_layer_max
detailed_route \
  -output_drc $reports/5_5_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
route_antennas $reports/5_5_eco_drc.rpt

filler_placement $fill_cells
global_connect

write_db $results/5_5_eco_hold.odb
