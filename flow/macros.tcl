# -----------------------------------------------------------------------------
# macros.tcl : SRAM stacks, channels and row halos
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)

read_db $results/2_2_pad_ring.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# Macro groups
# =============================================================================
# Every SRAM sits in a wrapper named after its group and index, so the group
# is read from the instance path.
array set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $sram_masters} {
    continue
  }
  if {![regexp {(ingress_context|cell_assembly|elastic_store|egress_context)_([0-9]+)/} [$inst getName] -> group index]} {
    utl::error FLW 2 "SRAM [$inst getName] belongs to no known group"
  }
  set macros($group,$index) $inst
}
foreach {group count} {ingress_context 3 cell_assembly 2 elastic_store 3 egress_context 3} {
  for {set index 0} {$index < $count} {incr index} {
    if {![info exists macros($group,$index)]} {
      utl::error FLW 3 "Missing SRAM ${group}_$index"
    }
  }
}

# =============================================================================
# Grid
# =============================================================================
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# Macro edges land on site columns and row boundaries.
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# The pin edge of every macro is its bottom edge in R0, so MX turns it up.
proc place_stack {macros x y_start direction orientations gaps} {
  global core_y0 row_height
  set y $y_start
  foreach inst $macros orientation $orientations gap $gaps {
    lassign [macro_size $inst] width height
    if {$direction eq "down"} {
      set y [snap_down [expr {$y - $height}] $core_y0 $row_height]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      set y [expr {$y - $gap}]
    } else {
      set y [snap_up $y $core_y0 $row_height]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      set y [expr {$y + $height + $gap}]
    }
  }
}

# =============================================================================
# Northwest: ingress context
# =============================================================================
# Stack from the north edge: R0, channel, MX facing it, then R0 facing the center.
place_stack \
  [list $macros(ingress_context,0) $macros(ingress_context,1) $macros(ingress_context,2)] \
  $core_x0 $core_y1 down {R0 MX R0} [list $macro_channel $macro_spacing 0]

# =============================================================================
# Northeast: cell assembly
# =============================================================================
# Rows are kept along the east edge for the egress output registers.
lassign [macro_size $macros(cell_assembly,0)] width height
set x [snap_down [expr {$core_x1 - $east_row_width - $width}] $core_x0 $site_width]
place_stack \
  [list $macros(cell_assembly,0) $macros(cell_assembly,1)] \
  $x $core_y1 down {R0 MX} [list $macro_channel 0]

# =============================================================================
# Southwest: elastic store
# =============================================================================
# Stack from the south edge: MX, channel, R0 facing it, then MX facing the center.
place_stack \
  [list $macros(elastic_store,0) $macros(elastic_store,1) $macros(elastic_store,2)] \
  $core_x0 $core_y0 up {MX R0 MX} [list $macro_channel $macro_spacing 0]

# =============================================================================
# South edge, west of the keep-out: egress context
# =============================================================================
lassign [macro_size $macros(egress_context,0)] width height
set x [snap_down [expr {$core_x1 - $keep_out_size - $macro_keep_out_space - $width}] $core_x0 $site_width]
place_stack \
  [list $macros(egress_context,0) $macros(egress_context,1) $macros(egress_context,2)] \
  $x $core_y0 up {MX R0 MX} [list $macro_channel $macro_spacing 0]

# =============================================================================
# Rows
# =============================================================================
foreach key [array names macros] {
  $macros($key) setPlacementStatus FIRM
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows end at the keep-out, so that no followpin crosses it.
set keep_out_x [expr {[$core xMax] - round($keep_out_size * $dbu)}]
set keep_out_y [expr {[$core yMin] + round($keep_out_size * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $keep_out_x || [$box yMin] >= $keep_out_y} {
    continue
  }
  set site  [$row getSite]
  set name  [$row getName]
  set orient [$row getOrient]
  set sites [expr {($keep_out_x - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
  }
}

# A row shorter than the TopMetal1 strap pitch can lie between two straps of
# its net, so its followpins reach no via stack. Such rows, as between the
# egress context stack and the keep-out, hold no cells.
set row_length_min 75.6
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < round($row_length_min * $dbu)} {
    odb::dbRow_destroy $row
  }
}

write_db $results/2_3_macros.odb
