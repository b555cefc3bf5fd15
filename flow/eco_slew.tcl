# -----------------------------------------------------------------------------
# eco_slew.tcl : last electrical ECO, drivers of pins near their slew limit
# -----------------------------------------------------------------------------
# On release5 the whole signoff run found two SRAM address pins of
# elastic_store_0 over their slew limit at the slow corner (0.611 and
# 0.597 ns against 0.595 ns), each behind a sg13g2_buf_4 540 um away. Their
# hold slack at the fast corner was 0.54 ns, so a stronger driver costs no
# hold. A pin over its limit takes its driver one size up, if it is a buffer
# or inverter of the library; the legalizer moves only the changed cells,
# and only their nets are routed again.
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the wires it reads, and the router then stops on
# the kept wires (DRT-1010, a non-orthogonal wire).
set ::env(FLOW_EXTRACT_DB)   $results/5_13_eco_repair.odb
set ::env(FLOW_EXTRACT_SPEF) $results/5_14_eco_before
exec openroad -exit -no_init -threads [thread_count] -log $reports/5_14_extract.log \
  [file join [file dirname [info script]] extract.tcl] > /dev/null

read_db $results/5_13_eco_repair.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

foreach {corner scale} $capacitance_scale {
  read_spef -corner $corner $results/5_14_eco_before.$corner.spef
}
set_case_analysis 0 [get_ports {test_mode scan_enable}]
report_timing_summary $reports/5_14_timing_before.txt "5_13_eco_repair database, extracted as for sign-off"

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

# =============================================================================
# Slew
# =============================================================================
# The violators at the slow corner against the Liberty limits, as sign-off
# reads them.
report_check_types -max_slew -violators -digits 4 -corner slow > $reports/5_14_slew.txt
set file [open $reports/5_14_slew.txt]
set text [read $file]
close $file
set violators [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name limit slew]
      && ![string match *u_pad_* $pin_name]} {
    dict set violators $pin_name [list $slew $limit]
  }
}
puts "Slew violators: [dict size $violators]"

set resized 0
set drivers_done [dict create]
dict for {pin_name figures} $violators {
  lassign $figures slew limit
  set load [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$load getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $drivers_done [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_(buf|inv))_(\d+)$} $master -> stem kind size] || $size >= 16} {
    puts "Slew: $pin_name at [format %.3f $slew] of [format %.3f $limit] ns, driver [$inst getName] ($master) left as it is"
    continue
  }
  set stronger ${stem}_[expr {$size * 2}]
  set stronger_master [[ord::get_db] findMaster $stronger]
  if {$stronger_master eq "NULL"} {
    puts "Slew: $pin_name, no $stronger in the library"
    continue
  }
  $inst swapMaster $stronger_master
  dict set drivers_done [$inst getName] 1
  puts "Slew: $pin_name at [format %.3f $slew] of [format %.3f $limit] ns, [$inst getName] $master to $stronger"
  incr resized
}
puts "Slew drivers resized: $resized"

# =============================================================================
# Legalization and routing of the changed cells
# =============================================================================
set changed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "Cells changed: [llength $changed]"

set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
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
global_route -end_incremental -congestion_report_file $reports/5_14_congestion.rpt
global_connect

set_routing_layers -signal $signal_layer_min-$signal_layer_max
detailed_route \
  -output_drc $reports/5_14_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
route_antennas $reports/5_14_eco_drc.rpt

filler_placement $fill_cells
global_connect

write_db $results/5_14_eco_slew.odb
