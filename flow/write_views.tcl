# -----------------------------------------------------------------------------
# write_views.tcl : outline view of one stage's database
# -----------------------------------------------------------------------------
set results $::env(FLOW_RESULTS)
set stage   $::env(FLOW_STAGE)

read_db $results/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc box_line {kind xmin ymin xmax ymax} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {double($xmin) / $dbu}] [expr {double($ymin) / $dbu}] \
    [expr {double($xmax) / $dbu}] [expr {double($ymax) / $dbu}]]
}

# One line per shape: kind and box in microns
set out [open $::env(FLOW_VIEWS)/$stage.txt w]
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $out [box_line $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out [box_line keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isPad] || [$master getType] in {PAD_SPACER} || [string match bondpad* [$master getName]]} {
    set kind pad
  } elseif {[$inst isPlaced] && [$master isCore]} {
    set kind cell
  } else {
    continue
  }
  puts $out [box_line $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  # Pins sit on the bottom edge in R0 and on the top edge in MX.
  if {$kind eq "macro"} {
    set edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] - 10 * $dbu : [$box yMin]}]
    puts $out [box_line pin_edge [$box xMin] $edge [$box xMax] [expr {$edge + 10 * $dbu}]]
  }
}
close $out
