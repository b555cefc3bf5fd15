# -----------------------------------------------------------------------------
# signal_wire_top_metal.tcl : one signal wire segment moved to TopMetal1
# -----------------------------------------------------------------------------
# Sourced by check_signal_layers.tcl. The first routed signal net whose wire
# holds only paths, plain points and vias is encoded again with its first
# wire segment on TopMetal1. Its other segments and vias stay as routed.
proc wire_items {wire} {
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      lappend items [list path [$decoder getLayer] [$decoder getWireType]]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      lappend items [list point {*}[lrange [$decoder getPoint] 0 1]]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      lappend items [list tech_via [$decoder getTechVia]]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      lappend items [list via [$decoder getVia]]
    } else {
      return {}
    }
  }
  return $items
}

# First path of two distinct points
proc first_segment {items} {
  for {set index 0} {$index + 2 < [llength $items]} {incr index} {
    lassign [lrange $items $index [expr {$index + 2}]] path start end
    if {[lindex $path 0] eq "path" && [lindex $start 0] eq "point" && [lindex $end 0] eq "point"
        && [lrange $start 1 2] ne [lrange $end 1 2]} {
      return $index
    }
  }
  return -1
}

set top_metal [$tech findLayer TopMetal1]
set moved ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set items [wire_items [$net getWire]]
  set index [first_segment $items]
  if {$index >= 0} {
    set moved $net
    break
  }
}
if {$moved eq ""} {
  puts "Case: no signal net with a plain wire segment"
  exit 1
}

odb::dbWire_destroy [$moved getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $moved]
for {set position 0} {$position < [llength $items]} {incr position} {
  lassign [lindex $items $position] kind first second
  switch $kind {
    path {
      $encoder newPath [expr {$position == $index ? $top_metal : $first}] $second
    }
    point {
      $encoder addPoint $first $second
    }
    tech_via {
      $encoder addTechVia $first
    }
    via {
      $encoder addVia $first
    }
  }
}
$encoder end

lassign [lindex $items $index] kind layer
lassign [lindex $items [expr {$index + 1}]] kind x0 y0
lassign [lindex $items [expr {$index + 2}]] kind x1 y1
puts [format "Case: %s segment (%.2f, %.2f) to (%.2f, %.2f) moved from %s to TopMetal1" \
  [$moved getName] [um $x0] [um $y0] [um $x1] [um $y1] [$layer getName]]
