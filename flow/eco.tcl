# -----------------------------------------------------------------------------
# eco.tcl : timing repair on extracted wires and a new route
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/5_2_route.odb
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
extract_corners $results/5_3_eco_before
report_timing_summary $reports/5_3_timing_before.txt "Routed, extracted as for sign-off, before repair"

# =============================================================================
# Repair
# =============================================================================
remove_fillers
set_routing_layers -signal $global_route_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Hold is repaired in the functional and in the shift values of the test
# pins. With the pins free, repair starts on the scan enable pins, which
# no mode times, and gives up there.
set_case_analysis 0 [get_ports {test_mode scan_enable}]
trim_sram_clocks 1
trim_port_clocks
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
set_case_analysis 1 [get_ports {test_mode scan_enable}]
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
set_case_analysis 0 [get_ports {test_mode scan_enable}]

detailed_placement
check_placement -verbose

# Every signal wire is removed and the nets are routed again from their
# guides. Kept wires stop the router at the SRAM pins (DRT-1010, a
# non-orthogonal wire) wherever a cell beside them has moved.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_3_congestion.rpt
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
global_connect

# =============================================================================
# Detailed route
# =============================================================================
set_routing_layers -signal $signal_layer_min-$signal_layer_max
detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
route_antennas $reports/5_3_eco_drc.rpt

filler_placement $fill_cells
global_connect

write_db $results/5_3_eco.odb
