# -----------------------------------------------------------------------------
# route.tcl : fill cells and detailed routing
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/5_1_grt.odb

# =============================================================================
# Fill cells
# =============================================================================
# Decap cells break rule M1.b next to some cells, so the rows get plain fill
# only. Placed ahead of routing, they are routed around and stay clean.
filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Detailed route
# =============================================================================
# Antennas are repaired in the ECO stage, which routes every net again with
# the rows free of fill.
set_routing_layers -signal $signal_layer_min-$signal_layer_max
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $results/5_2_route.odb
