# -----------------------------------------------------------------------------
# eco_final.tcl : fanout split and sizing after the last buffers
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the wires it reads, and the router then stops on
# the kept wires (DRT-1010, a non-orthogonal wire).
set ::env(FLOW_EXTRACT_DB)   $results/5_8_eco_fix.odb
set ::env(FLOW_EXTRACT_SPEF) $results/5_9_eco_before
exec openroad -exit -no_init -threads [thread_count] -log $reports/5_9_extract.log \
  [file join [file dirname [info script]] extract.tcl] > /dev/null

read_db $results/5_8_eco_fix.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# =============================================================================
# Extraction
# =============================================================================
foreach {corner scale} $capacitance_scale {
  read_spef -corner $corner $results/5_9_eco_before.$corner.spef
}
set_case_analysis 0 [get_ports {test_mode scan_enable}]
report_timing_summary $reports/5_9_timing_before.txt "Buffer ECO database, extracted as for sign-off"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# =============================================================================
# Repair by sizing
# =============================================================================
# The buffers of the last ECO took whole nets, two of them over the fanout
# limit, and added delay on four core paths (-0.349 ns). The fanout split
# and the sizing repair of the fanout ECO are made once more.
remove_fillers
set_routing_layers -signal $global_route_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Drivers over their slew or capacitance limit take the largest size of
# their own function.
proc upsize_driver {pin_name} {
  set pin [get_pins $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    set net [get_nets -of_objects $pin]
    set pin [get_pins -of_objects $net -filter "direction == output"]
  }
  if {[llength $pin] != 1} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    return 0
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $name -> family size] || [string match sg13g2_IOPad* $name]} {
    return 0
  }
  set best $name
  foreach candidate {16 8 4 2} {
    if {$candidate > $size && [[ord::get_db] findMaster ${family}_$candidate] ne "NULL"
        && [lsearch $::dont_use_cells ${family}_$candidate] < 0} {
      set best ${family}_$candidate
      break
    }
  }
  if {$best eq $name} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] $best
  return 1
}

set fanout_limit 8
report_check_types -max_fanout -violators > $reports/5_9_fanout.txt
set file [open $reports/5_9_fanout.txt]
set text [read $file]
close $file
set split 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)/(\w+)\s+\d+\s+\d+\s+.*VIOLATED} $line -> inst_name pin_name] || [string match u_pad_* $inst_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    continue
  }
  set output [$inst findITerm $pin_name]
  set input  [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set loads {}
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      } else {
        lappend loads [list $iterm {*}[$iterm getAvgXY]]
      }
    }
  }
  # An antenna diode is no load of the sign-off's fanout item, as in stage
  # 5_7: counted, it made this stage split the line pad buffer (eight loads
  # and a diode) in the whole run of 0c1d63e.
  if {[llength $loads] <= $fanout_limit} {
    puts "Fanout: $inst_name has [llength $loads] loads and $diodes antenna diodes, left as it is"
    continue
  }
  set xs [lmap load $loads {lindex $load 2}]
  set ys [lmap load $loads {lindex $load 3}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
  set loads [lsort -integer -index $axis $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set twin_net [odb::dbNet_create $block ${inst_name}_split_net]
  $twin_net setSigType [$net getSigType]
  set twin [odb::dbInst_create $block [$inst getMaster] ${inst_name}_split]
  set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / [llength $far]}]
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [$input getNet]
  [$twin findITerm $pin_name] connect $twin_net
  foreach load $far {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $twin_net
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    $twin_net setNonDefaultRule [$net getNonDefaultRule]
  }
  puts "Split $inst_name: [llength $far] of [llength $loads] loads on ${inst_name}_split"
  incr split
}
puts "Drivers split for fanout: $split"

set upsized 0
foreach check {-max_slew -max_capacitance} {
  report_check_types $check -violators -digits 3 > $reports/5_9_violators.txt
  set file [open $reports/5_9_violators.txt]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]
        && ![string match *u_pad_* $pin_name]} {
      incr upsized [upsize_driver $pin_name]
    }
  }
}
puts "Drivers upsized for slew and capacitance: $upsized"

repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -repair_tns 100

# =============================================================================
# Legalization of the changed cells
# =============================================================================
# Unchanged cells are locked, so only resized cells move, and only the nets
# on changed or moved cells lose their wires.
set changed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  if {![dict exists $masters [$inst getName]]
      || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set locations [dict create]
foreach inst $changed {
  dict set locations [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "Cells changed: [llength $changed]"

# Every net of a resized or moved cell is routed again.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# The router also rips up wires next to the changed cells, and once left
# the fabric clock trunk with its pad buffer pin unconnected (DRT-0206).
# The trunks, with their wide rule, are routed again from their guides.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets routed again: [dict size $touched]"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_9_congestion.rpt
global_connect

# =============================================================================
# Detailed route
# =============================================================================
set_routing_layers -signal $signal_layer_min-$signal_layer_max
detailed_route \
  -output_drc $reports/5_9_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
route_antennas $reports/5_9_eco_drc.rpt

filler_placement $fill_cells
global_connect

write_db $results/5_9_eco_final.odb
