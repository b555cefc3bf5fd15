# -----------------------------------------------------------------------------
# eco_clock.tcl : clock slew, output budget and load ECO
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the wires it reads, and the router then stops on
# the kept wires (DRT-1010, a non-orthogonal wire).
set ::env(FLOW_EXTRACT_DB)   $results/5_9_eco_final.odb
set ::env(FLOW_EXTRACT_SPEF) $results/5_10_eco_before
exec openroad -exit -no_init -threads [thread_count] -log $reports/5_10_extract.log \
  [file join [file dirname [info script]] extract.tcl] > /dev/null

read_db $results/5_9_eco_final.odb

# Clock pin slew is judged at the typical corner, so it is loaded too.
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  lappend typ_libs $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
define_corners slow fast typ
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
foreach lib $typ_libs {
  read_liberty -corner typ $lib
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# Extraction
# =============================================================================
foreach {corner scale} $capacitance_scale {
  read_spef -corner $corner $results/5_10_eco_before.$corner.spef
}
read_spef -corner typ $results/5_10_eco_before.spef
set_case_analysis 0 [get_ports {test_mode scan_enable}]
report_timing_summary $reports/5_10_timing_before.txt "Last fanout and sizing database, extracted as for sign-off"
report_port_registers $reports/5_10_port_registers_before.txt

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal $global_route_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched [dict create]
set moved_insts [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# =============================================================================
# Capacitance and output ports
# =============================================================================
# A driver over its load limit keeps its near loads and passes those more
# than 50 um away to a buffer beside it.
report_check_types -max_capacitance -violators -digits 3 > $reports/5_10_capacitance.txt
set file [open $reports/5_10_capacitance.txt]
set text [read $file]
close $file
set buffered 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]
      || [string match *u_pad_* $pin_name]} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net   [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set far {}
  foreach load [input_loads $net] {
    lassign [$load getAvgXY] found load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > 50 * $dbu} {
      lappend far $load
    }
  }
  if {![llength $far]} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] close_buffer_$buffered]
  set buffer_net [odb::dbNet_create $block close_buffer_net_$buffered]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  foreach load $far {
    $load disconnect
    $load connect $buffer_net
  }
  touch $net
  touch $buffer_net
  puts "Load split: [llength $far] far loads of $pin_name on close_buffer_$buffered"
  incr buffered
}

# Output registers near their budget pass side loads more than 50 um away
# to a buffer beside them (fabric_tx_data[0] also fed a buffer 475 um off).
# Those short of it, with a long wire to their pad,
# drive a strong buffer beside them that takes the pad. The register then
# switches a small load, which gained more than moving it toward the pad
# (the legalizer found no room there).
set output_fixes 0
set isolated 0
foreach path [find_timing_paths -to [get_ports {egress_* fabric_tx_*}] -path_delay max -slack_max 0.2 -group_path_count 100 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set q [sta::sta_to_db_pin $start]
  if {[$q getMTerm] eq "NULL" || [[$q getMTerm] getName] ne "Q"} {
    continue
  }
  lassign [$q getAvgXY] found x y
  set far {}
  foreach load [input_loads [$q getNet]] {
    lassign [$load getAvgXY] found load_x load_y
    if {![[[$load getInst] getMaster] isPad] && abs($load_x - $x) + abs($load_y - $y) > 50 * $dbu} {
      lappend far $load
    }
  }
  if {![llength $far]} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] close_side_buffer_$isolated]
  set buffer_net [odb::dbNet_create $block close_side_buffer_net_$isolated]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$q getNet]
  [$buffer findITerm X] connect $buffer_net
  foreach load $far {
    $load disconnect
    $load connect $buffer_net
  }
  touch [$q getNet]
  touch $buffer_net
  puts "Output register [[$q getInst] getName]: [llength $far] far side loads on close_side_buffer_$isolated"
  incr isolated
}
foreach path [find_timing_paths -to [get_ports {egress_* fabric_tx_*}] -path_delay max -slack_max 0.12 -group_path_count 100 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set port [get_property $path endpoint]
  set q [sta::sta_to_db_pin $start]
  if {[$q getMTerm] eq "NULL" || [[$q getMTerm] getName] ne "Q"} {
    continue
  }
  set register [$q getInst]
  set net [$q getNet]
  set pad_pin ""
  foreach load [input_loads $net] {
    if {[[[$load getInst] getMaster] isPad]} {
      set pad_pin $load
    }
  }
  if {$pad_pin eq ""} {
    continue
  }
  lassign [$q getAvgXY] found x y
  lassign [$pad_pin getAvgXY] found pad_x pad_y
  set length [expr {(abs($pad_x - $x) + abs($pad_y - $y)) / $dbu}]
  if {$length < 100} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] close_port_buffer_$output_fixes]
  set buffer_net [odb::dbNet_create $block close_port_buffer_net_$output_fixes]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  $pad_pin disconnect
  $pad_pin connect $buffer_net
  touch $net
  touch $buffer_net
  puts "Output register [$register getName] for [get_full_name $port]: [format %.0f $length] um from its pad, now behind close_port_buffer_$output_fixes"
  incr output_fixes
}

# =============================================================================
# Clock pin slew at the typical corner
# =============================================================================
# A few leaf nets reach registers or gates several hundred microns from their
# buffer, so the buffer moves to its loads. A twin buffer for the far loads
# was tried first, but it broke the balance of the history and result gates
# that share a leaf, on the worst core path (+0.012 ns).
# Slew is read at the slow corner, where 0.175 ns stands for about 0.135 ns
# at the typical corner that sign-off judges. The tree stage moves buffers
# whose loads are far on placement estimates (cts.tcl); this move is for
# those that only the routed wires show.
set slow_drivers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max_rise] < 0.175} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1} {
    set driver [sta::sta_to_db_pin $driver]
    dict set slow_drivers [[$driver getInst] getName] [$driver getInst]
  }
}
set moved 0
dict for {name inst} $slow_drivers {
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
    puts "Clock slew: $name is no buffer, left as it is"
    continue
  }
  set input_net  [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set loads [input_loads $output_net]
  lassign [[$inst findITerm X] getAvgXY] found driver_x driver_y
  lassign [centroid $loads] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) < 30 * $dbu} {
    puts "Clock slew: $name sits at its loads already"
    continue
  }
  $inst setLocation $x $y
  dict set moved_insts $name $inst
  touch $input_net
  touch $output_net
  puts "Clock slew: $name moved [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}] um to its [llength $loads] loads"
  incr moved
}
puts "Clock slew: $moved buffers moved"

# =============================================================================
# Line clock balance
# =============================================================================
# The line clock's balance (register tree levels, ingress delay cells and the
# fabric transmit clock buffer) is made at the tree (cts.tcl), so that every
# repair before and after the route sees it. This stage made it after the
# route until run tree2.

# =============================================================================
# Legalization of the changed cells
# =============================================================================
# Unchanged cells are locked, so only new and moved cells take new sites.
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
dict for {name inst} $moved_insts {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "Cells changed or moved: [llength $changed]"

foreach inst $changed {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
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

global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_10_congestion.rpt
global_connect

# =============================================================================
# Detailed route
# =============================================================================
set_routing_layers -signal $signal_layer_min-$signal_layer_max
detailed_route \
  -output_drc $reports/5_10_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
route_antennas $reports/5_10_eco_drc.rpt

filler_placement $fill_cells
global_connect

write_db $results/5_10_eco_clock.odb
