# -----------------------------------------------------------------------------
# shift_hold.tcl : hold repair in scan shift mode
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/4_cts.odb
read_corner_libraries
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The functional constraints time the scan inputs against the fabric clock,
# so the hold paths from fabric_rx_data[7:0] into the chains' first flops
# are seen only with the shift constraints, which time them against each
# chain's own clock.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_timing_summary $reports/4_2_shift_before.txt "Shift mode after the tree, before hold repair"
repair_timing -hold -hold_margin $shift_hold_margin -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_timing_summary $reports/4_2_shift_timing.txt "Shift mode after hold repair"
write_db $results/4_2_shift_hold.odb
