# -----------------------------------------------------------------------------
# global_place.tcl : first global placement of the standard cells
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)

read_db $results/2_4_power.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# =============================================================================
# Routing resources
# =============================================================================
# Placement reads the same layer limits and adjustment as global routing.
set_routing_layers -signal $global_route_min-$signal_layer_max
set_global_routing_layer_adjustment $global_route_min-$signal_layer_max 0.3

# =============================================================================
# Placement
# =============================================================================
# Scan chains are not stitched yet, so this placement is not timing driven.
global_placement -density $place_density -routability_driven

write_db $results/3_1_global_place.odb
