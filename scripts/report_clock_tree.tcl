# -----------------------------------------------------------------------------
# report_clock_tree.tcl : clock buffers, arrivals and power of one database
# -----------------------------------------------------------------------------
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir settings.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set database   $::env(TREE_DB)
set parasitics $::env(TREE_PARASITICS)
set out_file   $::env(TREE_REPORT)
set corner     [expr {[info exists ::env(TREE_CORNER)] ? $::env(TREE_CORNER) : "slow"}]
set activity   [expr {[info exists ::env(TREE_ACTIVITY)] ? $::env(TREE_ACTIVITY) : ""}]
foreach file [list $database $::env(FLOW_SDC)] {
  if {![file readable $file]} {
    fail "not readable: $file"
  }
}

# =============================================================================
# Design, one corner
# =============================================================================
# One corner is loaded, so that no clock latency mixes corners.
read_db $database
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  lappend typ_libs $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_enable}]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer_min

switch -glob -- $parasitics {
  placement      { estimate_parasitics -placement }
  global_routing {
    set_routing_layers -signal $global_route_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
  }
  *.spef         {
    if {![file readable $parasitics]} {
      fail "not readable: $parasitics"
    }
    read_spef $parasitics
  }
  default        { fail "unknown parasitics: $parasitics" }
}

set block [ord::get_db_block]
set out [open $out_file w]
puts $out "Database   $database"
puts $out "Parasitics $parasitics, $corner corner"
puts $out ""

# =============================================================================
# Clock buffers by size, ungated and gated
# =============================================================================
# A buffer is gated when a clock gate lies between it and the pad.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc behind_gate {inst} {
  set seen 0
  while {$inst ne "NULL" && $seen < 100} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set inst [clock_driver [$input getNet]]
    if {$inst ne "NULL" && [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      return 1
    }
    incr seen
  }
  return 0
}

set counts [dict create]
set clock_insts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp* $master]} {
    lappend clock_insts $inst
    continue
  }
  if {![regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} $master]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/[[$output getMTerm] getName]]
  if {$pin eq "" || ![llength [get_property $pin clocks]]} {
    continue
  }
  if {[llength [get_property $pin clocks]] != 1} {
    set clock mixed
  } else {
    set clock [get_name [get_property $pin clocks]]
  }
  lappend clock_insts $inst
  set kind [expr {[behind_gate $inst] ? "gated" : "ungated"}]
  dict incr counts "$clock $kind $master"
  dict incr counts "$clock $kind total"
  dict incr counts "all"
}

puts $out "Clock buffers by clock, gated or not, and cell"
puts $out [format "%-12s %-8s %-22s %6s" Clock Kind Cell Count]
foreach key [lsort [dict keys $counts]] {
  if {$key eq "all"} {
    continue
  }
  lassign $key clock kind master
  puts $out [format "%-12s %-8s %-22s %6d" $clock $kind $master [dict get $counts $key]]
}
puts $out [format "%-44s %6d" "All clock buffers" [expr {[dict exists $counts all] ? [dict get $counts all] : 0}]]
puts $out ""

# =============================================================================
# Register clock arrival
# =============================================================================
# Arrivals are the middle of the early and late arrival, and the mean is
# taken over the flops of the clock, which gives the sign-off's clock arrival
# figures (release 1.0: 2.799, 1.625 and 1.706 ns). The SRAM pins are shown
# apart.
proc is_sram {pin} {
  return [string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]
}

puts $out "Register clock arrival (ns)"
puts $out [format "%-12s %6s %8s %8s %8s %8s %8s %6s %8s" Clock Flops Mean Min Max Ungated Gated SRAMs "SRAM"]
set slew_max 0.0
set slew_pin ""
foreach clock {core_clk line_clk fabric_clk} {
  set flops {}
  set srams {}
  set ungated {}
  set gated {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [clock_pin_arrival $pin]
    if {[is_sram $pin]} {
      lappend srams $arrival
    } else {
      lappend flops $arrival
      set driver [clock_driver [[sta::sta_to_db_pin $pin] getNet]]
      if {$driver ne "NULL" && ([string match sg13g2_*lgcp* [[$driver getMaster] getName]] || [behind_gate $driver])} {
        lappend gated $arrival
      } else {
        lappend ungated $arrival
      }
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew > $slew_max} {
      set slew_max $slew
      set slew_pin [get_full_name $pin]
    }
  }
  if {![llength $flops]} {
    fail "no register of $clock"
  }
  set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set sram_mean [expr {[llength $srams] ? [tcl::mathop::+ {*}$srams] / [llength $srams] : 0.0}]
  set ungated_mean [expr {[llength $ungated] ? [tcl::mathop::+ {*}$ungated] / [llength $ungated] : 0.0}]
  set gated_mean [expr {[llength $gated] ? [tcl::mathop::+ {*}$gated] / [llength $gated] : 0.0}]
  puts $out [format "%-12s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %6d %8.3f" $clock [llength $flops] $flop_mean \
    [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $ungated_mean $gated_mean [llength $srams] $sram_mean]
}
puts $out [format "Largest clock pin slew: %.1f ps at %s" [expr {$slew_max * 1000.0}] $slew_pin]
puts $out ""

# =============================================================================
# Port registers against the clock's mean
# =============================================================================
report_port_registers [file rootname $out_file]_ports.txt
puts $out "Port registers against the mean over every register of their clock (ns)"
puts $out [read [open [file rootname $out_file]_ports.txt]]

# =============================================================================
# Clock power at the workload
# =============================================================================
# The workload's activity is the sign-off's file of a finished run, so new
# clock buffers take their activity from the clock and gate pins.
if {$activity ne ""} {
  if {![file readable $activity]} {
    fail "not readable: $activity"
  }
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  namespace eval ::so {}
  source $activity
  set groups [dict create]
  foreach inst $clock_insts {
    set master [[$inst getMaster] getName]
    set class [expr {[string match *lgcp* $master] ? "clock gates" : ([behind_gate $inst] ? "gated buffers" : "ungated buffers")}]
    set power [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]]
    foreach index {0 1 2} name {internal switching leakage} {
      dict set groups $class $name [expr {([dict exists $groups $class $name] ? [dict get $groups $class $name] : 0.0) + [lindex $power $index]}]
    }
  }
  puts $out "Clock network power at the workload (mW)"
  puts $out [format "%-16s %10s %10s %10s %10s" Class Internal Switching Leakage Total]
  set sum 0.0
  foreach class {"ungated buffers" "gated buffers" "clock gates"} {
    if {![dict exists $groups $class]} {
      continue
    }
    set parts [lmap name {internal switching leakage} {expr {1000.0 * [dict get $groups $class $name]}}]
    set total [tcl::mathop::+ {*}$parts]
    set sum [expr {$sum + $total}]
    puts $out [format "%-16s %10.3f %10.3f %10.4f %10.3f" $class {*}$parts $total]
  }
  puts $out [format "%-16s %43.3f" "Clock network" $sum]
  puts $out ""
  report_power > [file rootname $out_file]_power.txt
  set power_text [read [open [file rootname $out_file]_power.txt]]
  puts $out $power_text
}

close $out
puts [read [open $out_file]]
