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
