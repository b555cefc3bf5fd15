# -----------------------------------------------------------------------------
# eco_fix.tcl : last slew, load and scan-in hold ECO
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the wires it reads, and the router then stops on
# the kept wires (DRT-1010, a non-orthogonal wire).
set ::env(FLOW_EXTRACT_DB)   $results/5_7_eco_fanout.odb
set ::env(FLOW_EXTRACT_SPEF) $results/5_8_eco_before
exec openroad -exit -no_init -threads [thread_count] -log $reports/5_8_extract.log \
  [file join [file dirname [info script]] extract.tcl] > /dev/null

read_db $results/5_7_eco_fanout.odb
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
  read_spef -corner $corner $results/5_8_eco_before.$corner.spef
}
set_case_analysis 0 [get_ports {test_mode scan_enable}]
report_timing_summary $reports/5_8_timing_before.txt "Fanout ECO database, extracted as for sign-off"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# =============================================================================
# Buffers on the last slew and load misses
# =============================================================================
# The sign-off run of release2 found 25 slew and 24 capacitance misses whose
# drivers have no larger size (egress context, cellizer, registers and SRAM
# outputs), fabric_tx_data[13] missed its budget by 0.053 ns behind 0.187 pF
# from its register to the pad, and shift hold missed at a scan input. Each
# such driver gets a strong buffer beside it that takes its whole net.
remove_fillers
set_routing_layers -signal $global_route_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set drivers [dict create]
foreach check {-max_slew -max_capacitance} {
  report_check_types $check -violators -digits 3 > $reports/5_8_violators.txt
  set file [open $reports/5_8_violators.txt]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]
        || [string match *u_pad_* $pin_name]} {
      continue
    }
    set pin [get_pins $pin_name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name $driver] 1
    }
  }
}
# Output ports that miss their budget: the net from the register to the pad
foreach path [find_timing_paths -to [get_ports {egress_* fabric_tx_*}] -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set port [get_property $path endpoint]
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    if {[catch {get_pins [get_full_name [get_cells -of_objects $pin]]/c2p}]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $pin]]/c2p]] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name $driver] 1
    }
  }
}

puts "Drivers to buffer: [join [dict keys $drivers] {, }]"
set buffered 0
set dbu [$block getDefUnits]
foreach driver_name [dict keys $drivers] {
  set iterm [sta::sta_to_db_pin [get_pins $driver_name]]
  set inst  [$iterm getInst]
  set net   [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set size [expr {[[$inst getMaster] isBlock] ? "sg13g2_buf_4" : "sg13g2_buf_16"}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size] eco_buffer_$buffered]
  set buffer_net [odb::dbNet_create $block eco_buffer_net_$buffered]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $buffer_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  incr buffered
}
puts "Drivers buffered for slew and capacitance: $buffered"

# Shift hold, on the shift constraints
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $shift_hold_margin -repair_tns 100
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_enable}]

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

global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_8_congestion.rpt
global_connect

# =============================================================================
# Detailed route
# =============================================================================
set_routing_layers -signal $signal_layer_min-$signal_layer_max
detailed_route \
  -output_drc $reports/5_8_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
route_antennas $reports/5_8_eco_drc.rpt

filler_placement $fill_cells
global_connect

write_db $results/5_8_eco_fix.odb
