# -----------------------------------------------------------------------------
# check_signal_layers.tcl : signal and clock routing layers
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] own_checks.tcl]

set database $::env(CHECK_DB)
require_file "routed database" $database
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# A test case may change the layout here.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# =============================================================================
# Layers
# =============================================================================
# Routing layers from signal_layer_min to signal_layer_max and the cut
# layers between them
set lowest_number  [[$tech findLayer $signal_layer_min] getNumber]
set highest_number [[$tech findLayer $signal_layer_max] getNumber]
set allowed_range  "$signal_layer_min to $signal_layer_max"

proc signal_layer {layer} {
  set number [$layer getNumber]
  switch [$layer getType] {
    ROUTING {return [expr {$number >= $::lowest_number && $number <= $::highest_number}]}
    CUT     {return [expr {$number > $::lowest_number && $number < $::highest_number}]}
  }
  return 0
}

set via_layers [dict create]
proc via_layers {via} {
  global via_layers
  set name "[$via getName] $via"
  if {![dict exists $via_layers $name]} {
    set cut ""
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        set cut [$box getTechLayer]
      }
    }
    dict set via_layers $name [list $cut [$via getBottomLayer] [$via getTopLayer]]
  }
  return [dict get $via_layers $name]
}

proc signal_via {via} {
  lassign [via_layers $via] cut bottom top
  return [expr {$cut ne "" && [signal_layer $cut] && [signal_layer $bottom] && [signal_layer $top]}]
}

# =============================================================================
# Counts
# =============================================================================
set segments [dict create]
set patches  [dict create]
set vias     [dict create]
set special  [dict create]
set net_layers [dict create]

proc count {table layer} {
  upvar #0 $table counts
  dict incr counts [$layer getName]
  dict set ::layers_of_net [$layer getName] 1
}

# Every offending net gets its own FAIL line, up to this many of each kind.
set listed_nets 20
set offending   [dict create wire {} pin {}]
proc offend {kind net detail} {
  global offending listed_nets
  dict lappend offending $kind [$net getName]
  if {[llength [dict get $offending $kind]] <= $listed_nets} {
    check 0 "net [$net getName]: $detail"
  }
}

# =============================================================================
# Routed wires
# =============================================================================
# Each path segment, router patch (RECT) and via of the wire is counted on
# its layer. After a via the path continues on the via's other layer.
set decoder [odb::dbWireDecoder]
set attachments [list $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM $::odb::dbWireDecoder_RULE]

proc walk_wire {net} {
  global decoder attachments
  $decoder begin [$net getWire]
  set layer   "NULL"
  set last    {}
  set outside {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $point ne $last} {
        count segments $layer
        if {![signal_layer $layer]} {
          lappend outside [format "%s segment (%.2f, %.2f) to (%.2f, %.2f)" [$layer getName] \
            {*}[lmap value [concat $last $point] {um $value}]]
        }
      }
      set last $point
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      count patches $layer
      if {![signal_layer $layer]} {
        lappend outside "[$layer getName] patch at ([join [lmap value $last {format %.2f [um $value]}] {, }])"
      }
    } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set cut [lindex [via_layers $via] 0]
      if {$cut eq ""} {
        lappend outside "via [$via getName] without a cut layer"
      } else {
        count vias $cut
        if {![signal_via $via]} {
          lappend outside "[$cut getName] via [$via getName] at ([join [lmap value $last {format %.2f [um $value]}] {, }])"
        }
      }
      set layer [$decoder getLayer]
    } elseif {$opcode ni $attachments} {
      lappend outside "wire opcode $opcode not decoded"
    }
  }
  return $outside
}

# Special wires are not expected on signal nets, but are judged alike.
proc walk_special {net} {
  set outside {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set cut [lindex [via_layers $via] 0]
        count special [expr {$cut eq "" ? [$via getBottomLayer] : $cut}]
        if {$cut eq "" || ![signal_via $via]} {
          lappend outside "special via [$via getName]"
        }
      } else {
        count special [$box getTechLayer]
        if {![signal_layer [$box getTechLayer]]} {
          lappend outside "special wire on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  return $outside
}

# =============================================================================
# Pins
# =============================================================================
# The bond pads (bondpad_70x70) and the pad pins of the I/O cells that they
# abut reach TopMetal2, and so do the ports placed on the bond pads. They
# are the only shapes of a signal net allowed above the range.
proc bond_pad {inst} {
  return [string match bondpad* [[$inst getMaster] getName]]
}

proc bond_pad_pin {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$iterm getMTerm] getName] eq "pad" && ([bond_pad $inst] || [[$inst getMaster] isPad])}]
}

set pin_layers [dict create]
proc pin_layers_outside {mterm} {
  global pin_layers
  set key "[[$mterm getMaster] getName]/[$mterm getName]"
  if {![dict exists $pin_layers $key]} {
    set outside {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT} && ![signal_layer $layer]} {
          lappend outside [$layer getName]
        }
      }
    }
    dict set pin_layers $key [lsort -unique $outside]
  }
  return [dict get $pin_layers $key]
}

proc inside {box frame} {
  return [expr {[$box xMin] >= [$frame xMin] && [$box yMin] >= [$frame yMin]
    && [$box xMax] <= [$frame xMax] && [$box yMax] <= [$frame yMax]}]
}

# =============================================================================
# Nets
# =============================================================================
set signal_nets  0
set clock_nets   0
set routed_nets  0
set special_nets 0
set pad_nets     0
set single_nets  0
set open_nets    {}
set pad_pins     0
set port_pins    0
set ports_on_pads 0

foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  incr [expr {$type eq "SIGNAL" ? "signal_nets" : "clock_nets"}]
  set layers_of_net [dict create]

  if {[$net getWire] ne "NULL"} {
    incr routed_nets
    set outside [walk_wire $net]
    if {[llength $outside]} {
      offend wire $net "wire shapes off $allowed_range: [llength $outside] ([join [lrange $outside 0 2] {; }])"
    }
  }
  if {[llength [$net getSWires]]} {
    incr special_nets
    set outside [walk_special $net]
    if {[llength $outside]} {
      offend wire $net "special wire shapes off $allowed_range: [llength $outside] ([join [lrange $outside 0 2] {; }])"
    }
  }
  dict for {name used} $layers_of_net {
    dict incr net_layers $name
  }

  # Instance pins
  set pads {}
  foreach iterm [$net getITerms] {
    set outside [pin_layers_outside [$iterm getMTerm]]
    if {![llength $outside]} {
      continue
    }
    if {[bond_pad_pin $iterm] && [llength [$net getBTerms]]} {
      incr pad_pins
      if {[bond_pad [$iterm getInst]]} {
        lappend pads [[$iterm getInst] getBBox]
      }
    } else {
      offend pin $net "pin [$iterm getName] on [join $outside {, }]"
    }
  }

  # Ports
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[signal_layer $layer]} {
          continue
        }
        incr port_pins
        set on_pad 0
        foreach pad $pads {
          if {[inside $box $pad]} {
            set on_pad 1
          }
        }
        if {$on_pad} {
          incr ports_on_pads
        } else {
          offend pin $net "port [$bterm getName] on [$layer getName] off every bond pad of the net"
        }
      }
    }
  }

  # A net without wires has no layers to judge. The pad nets need none,
  # because each bond pad abuts its I/O cell.
  if {[$net getWire] eq "NULL" && ![llength [$net getSWires]]} {
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set core_pins 0
    foreach iterm [$net getITerms] {
      if {![bond_pad_pin $iterm]} {
        incr core_pins
      }
    }
    if {[llength [$net getBTerms]] && [llength $pads] && !$core_pins} {
      incr pad_nets
    } elseif {$terminals < 2} {
      incr single_nets
    } else {
      lappend open_nets [$net getName]
    }
  }
}

# =============================================================================
# Report
# =============================================================================
puts [format "Nets: %d signal, %d clock; %d with routed wires, %d with special wires" \
  $signal_nets $clock_nets $routed_nets $special_nets]
puts [format "Without wires: %d pad nets (bond pad to I/O cell, abutted), %d with one terminal, %d other%s" \
  $pad_nets $single_nets [llength $open_nets] \
  [expr {[llength $open_nets] ? " ([join [lrange $open_nets 0 4] {, }])" : ""}]]
puts ""
puts [format "%-10s %8s %10s %8s %8s %8s" Layer Nets Segments Patches Vias Special]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set values [lmap table {net_layers segments patches vias special} {
    expr {[dict exists [set $table] $name] ? [dict get [set $table] $name] : 0}
  }]
  if {[tcl::mathop::+ {*}$values] == 0 && [$layer getType] ni {ROUTING CUT}} {
    continue
  }
  puts [format "%-10s %8d %10d %8d %8d %8d" $name {*}$values]
}
puts ""

proc total {table} {
  return [tcl::mathop::+ 0 {*}[dict values $table]]
}

set wire_misses [llength [lsort -unique [dict get $offending wire]]]
set pin_misses  [llength [lsort -unique [dict get $offending pin]]]
foreach {kind misses} [list wire $wire_misses pin $pin_misses] {
  if {[llength [dict get $offending $kind]] > $listed_nets} {
    puts "  FAIL lines above list the first $listed_nets of $misses nets ($kind)"
  }
}

check {$routed_nets > 0 && [total $segments] > 0 && [total $vias] > 0} \
  [format "%d routed signal and clock nets with %d wire segments and %d vias in [file tail $database]" \
    $routed_nets [total $segments] [total $vias]]
check {![llength $open_nets]} "nets of two or more terminals without wires: [llength $open_nets]"
check {!$wire_misses} \
  [format "routed and special wires on %s: %d segments, %d patches, %d vias, %d special shapes; nets off the range: %d" \
    $allowed_range [total $segments] [total $patches] [total $vias] [total $special] $wire_misses]
check {!$pin_misses && $port_pins == $ports_on_pads} \
  [format "pins above %s only on bond pads: %d of %d port pins on bond pads, %d bond pad and I/O cell pad pins; nets with other pins: %d" \
    $signal_layer_max $ports_on_pads $port_pins $pad_pins $pin_misses]

verdict "signal layer check"
