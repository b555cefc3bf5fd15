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

set_routing_layers -signal $global_route_min-$signal_layer_max
set_global_routing_layer_adjustment $global_route_min-$signal_layer_max 0.3

# =============================================================================
# Global placement
# =============================================================================
# A fresh placement now that the chains are stitched and every flop is timed
global_placement -density $place_density -routability_driven -timing_driven

# =============================================================================
# Electrical repair
# =============================================================================
estimate_parasitics -placement
repair_design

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
