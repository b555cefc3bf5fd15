# -----------------------------------------------------------------------------
# clock_trunk_single_width.tcl : core clock trunk rerouted at single width
# -----------------------------------------------------------------------------
# Sourced by check_clock_trunks.tcl. The wire behind the core clock pad
# buffer is replaced by one Metal4 segment at the layer's own width from
# the buffer's output to its first load.
set trunk  [lindex [dict get $trunk_nets core_clk] 1]
set layer  [[ord::get_db_tech] findLayer Metal4]
set points {}
foreach iterm [$trunk getITerms] {
  lassign [$iterm getAvgXY] found x y
  lappend points [list $x $y]
}
lassign [lindex $points 0] x0 y0
lassign [lindex $points 1] x1 y1

odb::dbWire_destroy [$trunk getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $trunk]
$encoder newPath $layer ROUTED
$encoder addPoint $x0 $y0
$encoder addPoint $x0 $y1
$encoder addPoint $x1 $y1
$encoder end
