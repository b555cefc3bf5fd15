# -----------------------------------------------------------------------------
# eco_trunks.tcl : clock trunks at full width into every pin
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/5_17_eco_last.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# =============================================================================
# Trunk wires
# =============================================================================
# The detailed router draws a net's non-default rule everywhere but inside a
# taper box of a few tracks around each pin's access point, where it falls
# back to the layer's own width. It has no option to keep the rule there.
# Every earlier ECO stage routes the trunks again, so once they are final
# each trunk wire is read into segments, vias and patches, given the rule on
# every segment and written back FIXED. The router keeps the wires that it
# draws clear of a FIXED wire, but it does not flag a wire already next to
# one, so the clearances are measured here.
proc patches_of {wire} {
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  return $patches
}

# Items: segment layer x0 y0 ext0 x1 y1 ext1, via or block_via master x y,
# patch layer x y dx0 dy0 dx1 dy1. An empty extension is the path's default.
proc wire_items {wire} {
  set patches [patches_of $wire]
  set items {}
  set points [dict create]
  set last {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $::odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        set last {}
      } \
      $::odb::dbWireDecoder_JUNCTION {
        set layer [$decoder getLayer]
        set last [dict get $points [$decoder getJunctionValue]]
      } \
      $::odb::dbWireDecoder_POINT {
        set point [concat [lrange [$decoder getPoint] 0 1] {{}}]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint_ext] 0 2]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lassign $last x y
        lappend items [list via [$decoder getTechVia] $x $y]
        set layer [$decoder getLayer]
        dict set points [$decoder getJunctionId] $last
      } \
      $::odb::dbWireDecoder_VIA {
        lassign $last x y
        lappend items [list block_via [$decoder getVia] $x $y]
        set layer [$decoder getLayer]
        dict set points [$decoder getJunctionId] $last
      } \
      $::odb::dbWireDecoder_RECT {
        lappend items [list patch $layer {*}[lrange $last 0 1] {*}[lindex $patches 0]]
        set patches [lrange $patches 1 end]
      } \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        error "wire of [[$wire getNet] getName] holds a short or virtual path"
      }
    if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      if {[llength $last] && [lrange $point 0 1] ne [lrange $last 0 1]} {
        lappend items [list segment $layer {*}$last {*}$point]
      }
      dict set points [$decoder getJunctionId] $point
      set last $point
    }
  }
  return $items
}

# Metal rectangles of one item, each as layer x0 y0 x1 y1.
proc item_shapes {item width_of} {
  set rest [lassign $item kind]
  switch $kind {
    segment {
      lassign $rest layer x0 y0 ext0 x1 y1 ext1
      set half [expr {[dict get $width_of [$layer getName]] / 2}]
      foreach name {ext0 ext1} {
        if {[set $name] eq ""} {
          set $name $half
        }
      }
      if {$x0 > $x1 || $y0 > $y1} {
        lassign [list $x1 $y1 $ext1 $x0 $y0 $ext0] x0 y0 ext0 x1 y1 ext1
      }
      if {$y0 == $y1} {
        return [list [list $layer [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x1 + $ext1}] [expr {$y1 + $half}]]]
      }
      return [list [list $layer [expr {$x0 - $half}] [expr {$y0 - $ext0}] [expr {$x1 + $half}] [expr {$y1 + $ext1}]]]
    }
    via - block_via {
      lassign $rest via x y
      set shapes {}
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
          lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      return $shapes
    }
    patch - fill {
      lassign $rest layer x y x0 y0 x1 y1
      return [list [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]]
    }
  }
}

proc layer_widths {rule} {
  set widths [dict create]
  foreach layer [$::tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set width [$layer getWidth]
    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
      set width [[$rule getLayerRule $layer] getWidth]
    }
    dict set widths [$layer getName] $width
  }
  return $widths
}

# Edge gap and parallel run of two rectangles; a negative run means that
# they face only corner to corner.
proc gap_of {a b} {
  lassign $a layer ax0 ay0 ax1 ay1
  lassign $b layer bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
  if {$dx > 0 && $dy > 0} {
    return [list [expr {hypot($dx, $dy)}] -1]
  }
  if {$dx > 0} {
    return [list $dx [expr {-$dy}]]
  }
  return [list [expr {max($dy, 0)}] [expr {-$dx}]]
}

proc required_spacing {layer a b run} {
  set width [expr {max(min([lindex $a 3] - [lindex $a 1], [lindex $a 4] - [lindex $a 2]),
                       min([lindex $b 3] - [lindex $b 1], [lindex $b 4] - [lindex $b 2]))}]
  if {[$layer hasV55SpacingRules]} {
    return [$layer findV55Spacing $width [expr {max($run, 0)}]]
  }
  return [$layer getSpacing]
}

set trunks {}
set items_of [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    error "trunk net [$net getName] has no routed wire"
  }
  lappend trunks $net
  dict set items_of [$net getName] [wire_items [$net getWire]]
}

# =============================================================================
# Pad entries
# =============================================================================
# The pad's core-side pin has a narrow Metal2 finger inside the pad's Metal2
# obstruction and a wider Metal3 tab at the pad's edge. A wide segment into
# the finger shorts the obstruction, so it is moved to the first layer up
# whose pin shape holds the segment's end clear of that layer's obstruction,
# with a via at its outer end.
proc orient_point {orient x y} {
  switch $orient {
    R0    {list $x $y}
    R90   {list [expr {-$y}] $x}
    R180  {list [expr {-$x}] [expr {-$y}]}
    R270  {list $y [expr {-$x}]}
    MX    {list $x [expr {-$y}]}
    MY    {list [expr {-$x}] $y}
    MXR90 {list $y $x}
    MYR90 {list [expr {-$y}] [expr {-$x}]}
  }
}

proc obstructions_of {inst} {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  lassign [orient_point $orient [$master getWidth] [$master getHeight]] corner_x corner_y
  set offset_x [expr {[[$inst getBBox] xMin] - min(0, $corner_x)}]
  set offset_y [expr {[[$inst getBBox] yMin] - min(0, $corner_y)}]
  set shapes {}
  foreach box [$master getObstructions] {
    lassign [orient_point $orient [$box xMin] [$box yMin]] x0 y0
    lassign [orient_point $orient [$box xMax] [$box yMax]] x1 y1
    lappend shapes [list [$box getTechLayer] [expr {min($x0, $x1) + $offset_x}] [expr {min($y0, $y1) + $offset_y}] \
      [expr {max($x0, $x1) + $offset_x}] [expr {max($y0, $y1) + $offset_y}]]
  }
  return $shapes
}

proc overlaps {a b} {
  expr {[lindex $a 0] eq [lindex $b 0] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]
        && [lindex $a 2] < [lindex $b 4] && [lindex $b 2] < [lindex $a 4]}
}

proc overlaps_any {shape shapes} {
  foreach other $shapes {
    if {[overlaps $shape $other]} {
      return 1
    }
  }
  return 0
}

# The pin shape on a layer that holds a point, or an empty list.
proc pin_at {pins layer x y} {
  foreach pin $pins {
    lassign $pin pin_layer x0 y0 x1 y1
    if {$pin_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $pin
    }
  }
  return {}
}

proc up_via {lower} {
  foreach via [$::tech getVias] {
    if {[$via getBottomLayer] eq $lower && [$via isDefault] && [llength [$via getBoxes]] == 3} {
      return $via
    }
  }
  error "no via up from [$lower getName]"
}

foreach net $trunks {
  set name [$net getName]
  set widths [layer_widths [$net getNonDefaultRule]]
  foreach iterm [$net getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} {
      continue
    }
    set pins {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pins [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    set blocked [obstructions_of $pad]
    set items {}
    foreach item [dict get $items_of $name] {
      lassign $item kind layer x0 y0 ext0 x1 y1 ext1
      if {$kind ne "segment" || ![overlaps_any [lindex [item_shapes $item $widths] 0] $blocked]} {
        lappend items $item
        continue
      }
      if {[llength [pin_at $pins $layer $x1 $y1]]} {
        lassign [list $x1 $y1 $x0 $y0] x0 y0 x1 y1
      } elseif {![llength [pin_at $pins $layer $x0 $y0]]} {
        lappend items $item
        continue
      }

      # Up to the first layer whose pin shape takes the wide end
      set entry $item
      set vias {}
      set below $layer
      for {set upper [$layer getUpperLayer]} {$upper ne "NULL"} {set upper [$upper getUpperLayer]} {
        if {[$upper getType] ne "ROUTING"} {
          continue
        }
        lappend vias [list via [up_via $below] $x1 $y1]
        set below $upper
        set candidate [lreplace $item 1 1 $upper]
        if {[llength [pin_at $pins $upper $x0 $y0]]
            && ![overlaps_any [lindex [item_shapes $candidate $widths] 0] $blocked]} {
          set entry $candidate
          puts "Trunk $name enters [$pad getName] on [$upper getName], not [$layer getName]"
          break
        }
      }
      lappend items $entry
      if {$entry ne $item} {
        lappend items {*}$vias
      }
    }
    dict set items_of $name $items
  }
}

# =============================================================================
# Gaps within a trunk
# =============================================================================
# Where a jog joins two wide segments of a trunk on neighbouring tracks, the
# slot between them is narrower than the layer's spacing. Every such gap
# between two shapes of one trunk is filled with a patch.
proc trunk_shapes {name} {
  set widths [layer_widths [[$::block findNet $name] getNonDefaultRule]]
  set shapes {}
  foreach item [dict get $::items_of $name] {
    lappend shapes {*}[item_shapes $item $widths]
  }
  return $shapes
}

foreach net $trunks {
  set name [$net getName]
  set shapes [trunk_shapes $name]
  set fills 0
  for {set first 0} {$first < [llength $shapes]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $shapes]} {incr second} {
      set a [lindex $shapes $first]
      set b [lindex $shapes $second]
      set layer [lindex $a 0]
      if {$layer ne [lindex $b 0]} {
        continue
      }
      lassign [gap_of $a $b] gap run
      if {$gap <= 0 || $run <= 0 || $gap >= [$layer getSpacing]} {
        continue
      }
      lassign $a layer ax0 ay0 ax1 ay1
      lassign $b layer bx0 by0 bx1 by1
      if {$bx0 > $ax1 || $ax0 > $bx1} {
        set box [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      } else {
        set box [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      }
      lassign $box x0 y0 x1 y1
      dict lappend items_of $name [list fill $layer $x0 $y0 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      incr fills
    }
  }
  if {$fills} {
    puts "Trunk $name: $fills slots filled"
  }
}

# =============================================================================
# Clearance to other nets
# =============================================================================
# Every trunk shape is held to the LEF spacing of its width and run against
# the wires, pins and rails of other nets. A signal net that is too close is
# routed again around the FIXED trunk. Where a pin or a rail is too close the
# segment keeps the layer's own width, as the router drew it.
set bin [expr {20 * [$block getDbUnitsPerMicron]}]
set reach [expr {[$block getDbUnitsPerMicron]}]
set bins [dict create]
set trunk_of [dict create]
foreach net $trunks {
  foreach shape [trunk_shapes [$net getName]] {
    lassign $shape layer x0 y0 x1 y1
    for {set i [expr {($x0 - $reach) / $bin}]} {$i <= ($x1 + $reach) / $bin} {incr i} {
      for {set j [expr {($y0 - $reach) / $bin}]} {$j <= ($y1 + $reach) / $bin} {incr j} {
        dict lappend bins [$layer getName],$i,$j [list $shape [$net getName]]
      }
    }
  }
  dict set trunk_of [$net getName] 1
}

# Trunk shapes that come closer to a shape than the spacing allows.
proc too_close {shape} {
  lassign $shape layer x0 y0 x1 y1
  set found {}
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      if {![dict exists $::bins [$layer getName],$i,$j]} {
        continue
      }
      foreach entry [dict get $::bins [$layer getName],$i,$j] {
        lassign $entry trunk_shape trunk
        lassign [gap_of $shape $trunk_shape] gap run
        if {$gap < [required_spacing $layer $shape $trunk_shape $run]} {
          lappend found $entry
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Signal nets with a wire too close to a trunk, and the trunk shapes that
# they come too close to.
proc signal_conflicts {} {
  set conflicts [dict create]
  foreach net [$::block getNets] {
    if {[dict exists $::trunk_of [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach item [wire_items [$net getWire]] {
      foreach shape [item_shapes $item [layer_widths NULL]] {
        foreach entry [too_close $shape] {
          dict lappend conflicts [$net getName] [lindex $entry 0]
        }
      }
    }
  }
  return $conflicts
}

set reroute [dict create]
set guarded [dict create]
set fixed_conflicts {}
dict for {name shapes} [signal_conflicts] {
  dict set reroute $name [$block findNet $name]
  foreach shape $shapes {
    dict set guarded $shape 1
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getType] ne "ROUTING"} {
        continue
      }
      set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach entry [too_close $shape] {
        lappend fixed_conflicts [list {*}$entry [$net getName]]
      }
    }
  }
}

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach layer $routing_layers {
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        if {[dict exists $bins $layer,$i,$j]} {
          set near 1
        }
      }
    }
  }
  if {!$near || [[$inst getMaster] isPad]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $trunk_of [[$iterm getNet] getName]]} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set shape [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      foreach entry [too_close $shape] {
        lappend fixed_conflicts [list {*}$entry "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
puts "Signal nets too close to a trunk: [join [dict keys $reroute] {, }]"

set kept_narrow [dict create]
foreach conflict [lsort -unique $fixed_conflicts] {
  lassign $conflict shape trunk other
  lassign $shape layer x0 y0 x1 y1
  puts [format "Trunk %s: %s shape (%.3f, %.3f) to (%.3f, %.3f) too close to %s" \
    $trunk [$layer getName] [expr {$x0 / 1e3}] [expr {$y0 / 1e3}] [expr {$x1 / 1e3}] [expr {$y1 / 1e3}] $other]
  dict set kept_narrow $trunk,$shape 1
}

# =============================================================================
# Trunks written FIXED
# =============================================================================
set widened 0
set narrow 0
foreach net $trunks {
  set name [$net getName]
  set rule_of [$net getNonDefaultRule]
  set widths [layer_widths $rule_of]
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach item [dict get $items_of $name] {
    set rest [lassign $item kind layer]
    set rule [$rule_of getLayerRule [expr {$kind in {via block_via} ? [$layer getBottomLayer] : $layer}]]
    set with_rule [expr {$rule ne "NULL" ? [list $rule] : {}}]
    switch $kind {
      segment {
        if {[dict exists $kept_narrow $name,[lindex [item_shapes $item $widths] 0]]} {
          set with_rule {}
          incr narrow
        } else {
          incr widened
        }
        lassign $rest x0 y0 ext0 x1 y1 ext1
        $encoder newPath $layer FIXED {*}$with_rule
        $encoder addPoint $x0 $y0 {*}$ext0
        $encoder addPoint $x1 $y1 {*}$ext1
      }
      via - block_via {
        lassign $rest x y
        $encoder newPath [$layer getBottomLayer] FIXED {*}$with_rule
        $encoder addPoint $x $y
        if {$kind eq "via"} {
          $encoder addTechVia $layer
        } else {
          $encoder addVia $layer
        }
      }
      patch - fill {
        lassign $rest x y x0 y0 x1 y1
        $encoder newPath $layer FIXED
        $encoder addPoint $x $y
        $encoder addRect $x0 $y0 $x1 $y1
      }
    }
  }
  $encoder end
}
puts "Trunk segments written FIXED: $widened at the rule's width, $narrow at the layer's width"

# =============================================================================
# Detailed route
# =============================================================================
# The router takes the FIXED trunks as they are and routes the moved nets
# again from their guides. It does not keep a new wire clear of a FIXED
# trunk's full width: in release12 it put elastic_store_1/net19711 back on
# its Metal2 track, 0.18 um from the end of a widened segment (0.21 um
# needed), and reported no marker, while sign-off's routing check found it.
# So while the moved nets are routed, each trunk shape that one of them came
# too close to is covered by a routing obstruction of the shape's own size,
# which the router keeps clear by the layer's spacing. The obstructions are
# removed before the database is written, and the clearances are measured
# again on the new wires.
dict for {name net} $reroute {
  odb::dbWire_destroy [$net getWire]
}
set obstructions {}
foreach shape [dict keys $guarded] {
  lassign $shape layer x0 y0 x1 y1
  lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
}
puts "Trunk shapes covered while the moved nets are routed: [llength $obstructions]"
set_routing_layers -signal $signal_layer_min-$signal_layer_max
detailed_route \
  -output_drc $reports/5_18_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set left [signal_conflicts]
puts "Signal nets too close to a trunk after the reroute: [llength [dict keys $left]][expr {[dict size $left] ? " ([join [dict keys $left] {, }])" : ""}]"
puts "Antenna nets: [check_antennas]"

write_db $results/5_18_eco_trunks.odb
