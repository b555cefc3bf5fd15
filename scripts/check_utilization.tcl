# -----------------------------------------------------------------------------
# check_utilization.tcl : core utilization of the final database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] own_checks.tcl]

set database $::env(CHECK_DB)
require_file "database" $database
read_db $database
set block [ord::get_db_block]

# A test case may add cells here.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# The specification's 53% holds after placement, within one point. Later
# databases, with the clock tree, repair buffers and diodes, are reported.
lassign [core_utilization $block] cell_area macro_area free_area utilization
puts [format "Standard cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2" $cell_area $macro_area $free_area]
if {[info exists ::env(CHECK_REPORT_ONLY)]} {
  puts [format "Utilization %.2f%% of [file tail $database] (reported, not judged)" [expr {100 * $utilization}]]
  exit 0
}
check {abs($utilization - $target_utilization) <= 0.01} \
  [format "utilization %.2f%% of [file tail $database] (target %.0f%% +/- 1)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

verdict "utilization check"
