# -----------------------------------------------------------------------------
# check_clock_trunks.tcl : clock trunk width and charging current
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] own_checks.tcl]

set database $::env(CHECK_DB)
require_file "routed database" $database
read_slow_corner $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# =============================================================================
# Trunk nets
# =============================================================================
# Each trunk is the pad's core-side net and the net behind the pad buffer,
# up to the first buffer level: the tree builder's buffers (clkbuf_*), the
# flow's port and SRAM clock buffers, and the delay buffers that the tree
# stage puts ahead of port clock buffers (ingress_ and transmit_clock_delay_).
# A repair buffer on the way continues the trunk.
proc first_level {inst} {
  return [expr {![string match sg13g2_buf_* [[$inst getMaster] getName]]
    || [string match clkbuf_* [$inst getName]]
    || [regexp {^(port|sram)_clock_buffer_|^(ingress|transmit)_clock_delay_} [$inst getName]]}]
}

# Antenna diodes are no loads of the trunk.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

set trunk_nets [dict create]
foreach clock {core_clk line_clk} {
  set pad_net "NULL"
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad_net [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  set buffers [loads $pad_net]
  check {[llength $buffers] == 1} "$clock pad net [$pad_net getName] drives one pad buffer ([llength $buffers] loads)"
  if {[llength $buffers] != 1} {
    continue
  }
  set nets [list $pad_net]
  set ends {}
  set pending [list [[[lindex $buffers 0] findITerm X] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach inst [loads $net] {
      if {[first_level $inst]} {
        lappend ends [$inst getName]
      } else {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  puts "$clock trunk: [join [lmap net $nets {$net getName}] {, }]; first level [join $ends {, }]"
  dict set trunk_nets $clock $nets
}

# A test case may change the layout here.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# =============================================================================
# Routed segments
# =============================================================================
# A path without a rule is tapered to the layer's own width. Router patches
# (RECT, raw opcode 14) are read from the wire's raw data, because the
# decoder gives their size only through output arguments.
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }

  set ndr [$net getNonDefaultRule]
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer "NULL"
  set rule "NULL"
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set rule "NULL"
      set last {}
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set layer [$decoder getLayer]
      if {$rule ne "NULL"} {
        set rule [[$rule getNonDefaultRule] getLayerRule $layer]
      }
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $point ne $last} {
        set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
        lappend segments [list [$layer getName] [um $width] {*}[lmap value [concat $last $point] {um $value}] \
          [expr {$rule ne "NULL" ? "wire" : $ndr eq "NULL" ? "no rule on the net" : "taper"}]]
      }
      set last $point
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [lindex $patches 0] x0 y0 x1 y1
      set patches [lrange $patches 1 end]
      lassign $last x y
      lappend segments [list [$layer getName] [um [expr {min($x1 - $x0, $y1 - $y0)}]] \
        [um [expr {$x + $x0}]] [um [expr {$y + $y0}]] [um [expr {$x + $x1}]] [um [expr {$y + $y1}]] patch]
    }
  }
  return $segments
}

# Extraction drops the router's patches, so the wires are read first.
set segments_of [dict create]
dict for {clock nets} $trunk_nets {
  foreach net $nets {
    dict set segments_of [$net getName] [wire_segments $net]
  }
}

set own_spef [file join $::env(CHECK_WORK) [file rootname [file tail $database]].spef]
read_parasitics $database [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}] $own_spef

# =============================================================================
# Width and charging current
# =============================================================================
# The trunk's one-way charging current C x V x f, at 1.25 times the load,
# must stay under 70% of the derated limit (60% of the LEF figure) for the
# tightest segment.
set limits        [current_limits $platform_dir/lef/sg13g2_tech.lef]
set supply_volts  1.08
set load_factor   1.25
set derating      [expr {0.7 * 0.6}]

dict for {clock nets} $trunk_nets {
  set hertz [expr {1e9 / [get_property [get_clocks $clock] period]}]
  foreach net $nets {
    set name [$net getName]
    set segments [dict get $segments_of $name]
    if {![llength $segments]} {
      check 0 "$clock net $name is routed"
      continue
    }

    # Patches are the router's minimum-area pads at vias, not wire.
    set narrow {}
    set tightest ""
    set patches 0
    foreach segment $segments {
      lassign $segment layer width x0 y0 x1 y1 kind
      if {$kind eq "patch"} {
        incr patches
        continue
      }
      set minimum [um [[$tech findLayer $layer] getWidth]]
      if {$width < 2 * $minimum - 1e-6} {
        lappend narrow $segment
        puts [format "  %s %s %.3f um (minimum %.3f) from (%.2f, %.2f) to (%.2f, %.2f), %s" \
          $name $layer $width $minimum $x0 $y0 $x1 $y1 $kind]
      }
      set allowed [expr {$derating * [dict get $limits $layer] * $width}]
      if {$tightest eq "" || $allowed < [lindex $tightest 0]} {
        set tightest [list $allowed $layer $width]
      }
    }
    check {![llength $narrow]} [format "%s net %s at double width: %d of %d segments narrower" \
      $clock $name [llength $narrow] [expr {[llength $segments] - $patches}]]
    puts "  $name: $patches router patches at vias, not judged as wire"

    set sta_net [get_nets $name]
    set scene [sta::cmd_scene]
    set farads [expr {[$sta_net wire_capacitance $scene max] + [$sta_net pin_capacitance $scene max]}]
    set milliamps [expr {1e3 * $farads * $supply_volts * $hertz * $load_factor}]
    lassign $tightest allowed layer width
    check {$milliamps < $allowed} [format "%s net %s charging current %.4f mA (%.3f pF, %.2f V, %.2f MHz, x %.2f) under %.4f mA (%.2f x %s mA/um x %.3f um on %s)" \
      $clock $name $milliamps [expr {$farads * 1e12}] $supply_volts [expr {$hertz / 1e6}] $load_factor \
      $allowed $derating [dict get $limits $layer] $width $layer]
  }
}

verdict "clock trunk check"
