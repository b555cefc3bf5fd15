# -----------------------------------------------------------------------------
# timing.tcl : placed timing with planned clock latencies
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/3_3_place.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# =============================================================================
# Planned clock latencies
# =============================================================================
planned_clock_latency

# =============================================================================
# Slack by path group
# =============================================================================
set summary [open $reports/timing_summary.txt w]
puts $summary "Placed timing, slow corner, 5% OCV, planned latencies (registers $::register_latency ns, SRAM clocks $::sram_advance ns earlier)"
puts $summary ""
puts $summary [format "%-18s %-5s %10s %10s %8s" "Path group" "Check" "WNS (ns)" "TNS (ns)" "Failing"]
foreach group [sta::path_group_names] {
  foreach side {max min} {
    puts $summary [group_summary $group $side]
  }
}

# =============================================================================
# Port budgets
# =============================================================================
puts $summary ""
puts $summary [format "%-18s %-8s %10s  %s" "Interface" "Budget" "Slack (ns)" "Worst port"]
foreach {interface direction budget pattern} {
  "line ingress"    input  5.6 ingress_*
  "line egress"     output 6.2 egress_*
  "fabric receive"  input  6.4 fabric_rx_*
  "fabric transmit" output 5.2 fabric_tx_*
  "test and BIST"   input  4.0 {test_mode scan_enable bist_start}
  "BIST status"     output 4.0 {bist_done bist_fail}
} {
  if {$direction eq "input"} {
    set worst [find_timing_paths -from [get_ports $pattern] -path_delay max -sort_by_slack]
  } else {
    set worst [find_timing_paths -to [get_ports $pattern] -path_delay max -sort_by_slack]
  }
  if {![llength $worst]} {
    puts $summary [format "%-18s %-8s %10s  %s" $interface "$budget ns" - "no timed path"]
    continue
  }
  set worst [lindex $worst 0]
  set port [get_full_name [get_property $worst [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
  puts $summary [format "%-18s %-8s %10.3f  %s" $interface "$budget ns" [get_property $worst slack] $port]
}
close $summary

# =============================================================================
# Worst paths
# =============================================================================
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -sort_by_slack > $reports/timing_endpoints.txt
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -sort_by_slack > $reports/timing_hold_endpoints.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/timing_worst_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/timing_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

puts [read [open $reports/timing_summary.txt]]
