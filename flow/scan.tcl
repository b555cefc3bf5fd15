# -----------------------------------------------------------------------------
# scan.tcl : stitch the scan chains by location
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)

read_db $results/3_1_global_place.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The core-side net of a port, on the far side of its pad
proc core_net {port_name} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $port_name]
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} {
      foreach pad_iterm [$pad getITerms] {
        if {[[$pad_iterm getMTerm] getName] in {p2c c2p} && [$pad_iterm getNet] ne "NULL"} {
          return [$pad_iterm getNet]
        }
      }
    }
  }
  utl::error FLW 10 "No pad on port $port_name"
}

proc pad_of {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 14 "No pad on port $port_name"
}

# The net on an output pin, made where the pin drives nothing yet
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# =============================================================================
# Scan flops by clock
# =============================================================================
# Timing names and database names escape brackets differently, so each flop
# is taken from its clock pin.
set clock_of    [dict create]
set timing_inst [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 11 "Scan flop [$inst getName] has [llength $clocks] clocks"
  }
  dict set clock_of $inst [get_name $clocks]
  dict set timing_inst $inst [$pin instance]
}

array set flops {}
dict for {inst clock} $clock_of {
  lappend flops($clock) $inst
}

# A synchronizer's first stage has register or port startpoints of another
# clock in its D cone, or none at all (a tie). No chain may end on one,
# because its scan-out would see the metastable node.
proc first_stage {inst clock} {
  global timing_inst
  set starts [get_fanin -to [[dict get $timing_inst $inst] find_pin D] -flat -startpoints_only]
  if {![llength $starts]} {
    return 1
  }
  foreach start $starts {
    set clocks [get_property $start clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
      return 1
    }
  }
  return 0
}

# =============================================================================
# Output registers
# =============================================================================
# The register behind each output pad, found through buffers, inverters and
# the functional input of a scan-out mux, with the site near its pad where
# placement will put it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set core  [$block getCoreArea]
set output_site [dict create]
set output_pad  [dict create]
foreach pad [$block getInsts] {
  set c2p [$pad findITerm c2p]
  if {![[$pad getMaster] isPad] || $c2p eq "NULL" || [$c2p getNet] eq "NULL"} {
    continue
  }
  set driver [driver_of [$c2p getNet]]
  while {$driver ne ""} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set driver [driver_of [[$inst findITerm A] getNet]]
    } elseif {[string match sg13g2_mux2* $master]} {
      set driver [driver_of [[$inst findITerm A0] getNet]]
    } else {
      break
    }
  }
  if {$driver eq "" || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  dict set output_site $inst [pad_site $pad]
  dict set output_pad $inst $pad
}
puts "Found [dict size $output_site] output registers"

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# =============================================================================
# Chain order
# =============================================================================
# A domain's flops are split into columns of equal count from west to east.
# Each column is walked from south to north in 40 um bands, alternating
# direction, so that a chain starts near its scan-in pad on the south side
# and ends near its scan-out pad on the north side.
set band [expr {round(40.0 * $dbu)}]
set chains {}
foreach {clock count} $scan_chains {
  set by_x [lsort -integer -index 1 [lmap inst $flops($clock) {list $inst {*}[$inst getLocation]}]]
  set size [expr {int(ceil(double([llength $by_x]) / $count))}]
  for {set column 0} {$column < $count} {incr column} {
    set members [lrange $by_x [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
    set keyed {}
    foreach entry $members {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $key]
    }
    set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

    # Move the last flop that is not a first stage to the end
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $ordered $index] $clock]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 12 "Chain on $clock has no flop to end on"
    }
    set last [lindex $ordered $index]
    set ordered [concat [lreplace $ordered $index $index] [list $last]]
    lappend chains $clock $ordered
  }
}

# =============================================================================
# Output registers in the chains
# =============================================================================
# An output register drives its pad alone, apart from the scan input of one
# flop beside it. The output registers of a chain are therefore linked to
# each other along the pad ring. The run that reaches the chain's own
# scan-out register ends the chain there, at its mux. The rest of the run
# ends on the regular flop nearest to its last pad, to avoid a long scan wire
# on a pad path.
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set stitched {}
set chain_index 0
foreach {clock ordered} $chains {
  set outputs {}
  set regular {}
  foreach inst $ordered {
    if {[dict exists $output_site $inst]} {
      lassign [dict get $output_site $inst] x y
      set angle [expr {atan2($y - [lindex $center 1], $x - [lindex $center 0])}]
      lappend outputs [list $inst $angle]
    } else {
      lappend regular $inst
    }
  }
  if {![llength $outputs]} {
    lappend stitched $clock $ordered
    incr chain_index
    continue
  }

  # Around the ring, opened at the widest gap between two pads
  set outputs [lsort -real -index 1 $outputs]
  set widest 0
  set gap_index 0
  set count [llength $outputs]
  for {set index 0} {$index < $count} {incr index} {
    set here [lindex $outputs $index 1]
    set next [lindex $outputs [expr {($index + 1) % $count}] 1]
    set gap [expr {$next - $here + ($index == $count - 1 ? 2 * acos(-1) : 0)}]
    if {$gap > $widest} {
      set widest $gap
      set gap_index [expr {($index + 1) % $count}]
    }
  }
  set run [lmap entry [concat [lrange $outputs $gap_index end] [lrange $outputs 0 [expr {$gap_index - 1}]]] {lindex $entry 0}]

  # The scan-out port's own register closes the chain.
  set tail {}
  set scan_out_pad [pad_of "fabric_tx_data\[$chain_index\]"]
  foreach inst $run {
    if {[dict get $output_pad $inst] eq $scan_out_pad} {
      set tail [lrange $run 0 [lsearch $run $inst]]
      set run  [lrange $run [expr {[lsearch $run $inst] + 1}] end]
      break
    }
  }

  if {[llength $run]} {
    set last_site [dict get $output_site [lindex $run end]]
    set nearest 0
    set best Inf
    for {set index 0} {$index < [llength $regular]} {incr index} {
      set step [distance $last_site [[lindex $regular $index] getLocation]]
      if {$step < $best} {
        set best $step
        set nearest $index
      }
    }
    set regular [linsert $regular $nearest {*}$run]
  }
  lappend stitched $clock [concat $regular $tail]
  puts [format "Chain %d  %d output registers, %d at the end" $chain_index [llength $outputs] [llength $tail]]
  incr chain_index
}
set chains $stitched

# =============================================================================
# Stitching
# =============================================================================
set enable_net [core_net scan_enable]
set chain_index 0
foreach {clock ordered} $chains {
  set scan_in_net [core_net "fabric_rx_data\[$chain_index\]"]

  set previous $scan_in_net
  foreach inst $ordered {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q]]
  }

  # The scan-out mux in the RTL selects the chain in test mode. Its chain
  # input is tied low until now.
  set mux ""
  foreach iterm [[core_net "fabric_tx_data\[$chain_index\]"] getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq "" || ![string match sg13g2_mux2* [[$mux getMaster] getName]]} {
    utl::error FLW 13 "fabric_tx_data\[$chain_index\] is not driven by a scan-out mux"
  }
  set tie_net [[$mux findITerm A1] getNet]
  [$mux findITerm A1] disconnect
  [$mux findITerm A1] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts [format "Chain %d  %-10s  %5d flops  in fabric_rx_data\[%d\]  out fabric_tx_data\[%d\]  last %s" \
    $chain_index $clock [llength $ordered] $chain_index $chain_index [[lindex $ordered end] getName]]
  incr chain_index
}

write_db $results/3_2_scan.odb
