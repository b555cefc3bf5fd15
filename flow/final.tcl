# -----------------------------------------------------------------------------
# final.tcl : final views, extracted timing and layout checks
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/5_18_eco_trunks.odb
read_corner_libraries

# A net named as an instance gives a wire and a cell of one name in the
# Verilog netlist, which Yosys refuses (the SRAM clock delay cells).
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "Net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}

# =============================================================================
# Views
# =============================================================================
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v

# =============================================================================
# Layout checks
# =============================================================================
check_antennas -report_file $reports/6_antennas.txt
check_placement -verbose

# =============================================================================
# Extracted timing
# =============================================================================
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_corners $results/6_final
report_timing_summary $reports/6_timing.txt "Routed, extracted, slow and fast corners"
report_port_registers $reports/6_port_registers.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.txt
report_design_area
