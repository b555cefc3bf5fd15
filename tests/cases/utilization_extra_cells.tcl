# -----------------------------------------------------------------------------
# utilization_extra_cells.tcl : three points of extra flops
# -----------------------------------------------------------------------------
# Sourced by check_utilization.tcl on the placed database (53.89%). Unplaced
# scan flops worth three points of the core are added.
set master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set flop_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
set count [expr {int(ceil(0.03 * [lindex [core_utilization $block] 2] / $flop_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master extra_flop_$index
}
puts "Case: $count extra sg13g2_sdfrbp_1"
