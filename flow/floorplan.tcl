# -----------------------------------------------------------------------------
# floorplan.tcl : scan flops, die, core, rows and keep-out
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)

# =============================================================================
# Netlist
# =============================================================================
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $results/1_synth.v
link_design vtsar_chip
read_sdc $::env(FLOW_SDC)
set_dont_use $dont_use_cells

# ABC's buffers go, and placement repairs the nets from real positions
remove_buffers

# The flow's own scan flops replace the plain ones before any sizing, and
# scan_replace crashes on IHP once a power grid exists.
scan_replace

# Tie cells are split to the Liberty fanout limit of 8. Flops without a reset
# hold RESET_B on them too.
repair_tie_fanout -max_fanout 8 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -max_fanout 8 [get_lib_pins sg13g2_tiehi/L_HI]

# =============================================================================
# Core size
# =============================================================================
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Utilization counts standard cells and macros over the core less the keep-out.
set core_area  [expr {($cell_area + $macro_area) / $target_utilization + $keep_out_size ** 2}]
set core_side  [expr {sqrt($core_area)}]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]

# =============================================================================
# Die size
# =============================================================================
# The core sits on the track grid (0.48 um across, 0.42 um up), so the margin
# is a multiple of 3.36 um.
set grid_step  [expr {$track_pitch_x * $track_pitch_y / 0.06}]
set pad_offset [expr {$bond_pad_size + $seal_ring_offset}]
set margin     [expr {ceil(($pad_offset + $pad_depth + $core_to_pad) / $grid_step) * $grid_step}]
set die_side   [expr {max($core_width, $core_height) + 2 * $margin}]

# A side must hold its pads between the two corner cells.
set pad_count 0
foreach side [list $pads_west $pads_east $pads_north $pads_south] {
  set pad_count [expr {max($pad_count, [llength $side])}]
}
set pad_row [expr {$pad_count * $pad_pitch_min + 2 * ($pad_offset + $pad_depth)}]
if {$pad_row > $die_side} {
  set margin   [expr {ceil(($pad_row - max($core_width, $core_height)) / 2 / $grid_step) * $grid_step}]
  set die_side [expr {max($core_width, $core_height) + 2 * $margin}]
}
set die_side [expr {ceil($die_side)}]

puts [format "Standard cells  %10.0f um2" $cell_area]
puts [format "Macros          %10.0f um2" $macro_area]
puts [format "Core            %10.2f x %.2f um" $core_width $core_height]
puts [format "Die             %10.2f um" $die_side]

initialize_floorplan \
  -site $site_name \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# =============================================================================
# Tracks
# =============================================================================
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# =============================================================================
# Process monitor keep-out
# =============================================================================
# The southeast corner of the core holds no cell and no wire below TopMetal1.
set core [$block getCoreArea]
set keep_out [list \
  [expr {[$core xMax] - round($keep_out_size * $dbu)}] \
  [$core yMin] \
  [$core xMax] \
  [expr {[$core yMin] + round($keep_out_size * $dbu)}]]

odb::dbBlockage_create $block {*}$keep_out
set tech [ord::get_db_tech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$keep_out
}

write_db $results/2_1_floorplan.odb
