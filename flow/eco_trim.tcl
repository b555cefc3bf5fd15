# -----------------------------------------------------------------------------
# eco_trim.tcl : last ECO for the sign-off misses left after the clock ECO
# -----------------------------------------------------------------------------
# Three kinds of miss survived eco_close on release4 (whole signoff run):
# an output register short of its two-period budget on a 4 mA pad
# (bist_done, -0.020 ns at the slow corner), two drivers just over the
# 300 fF load limit (301.5 fF at the slow corner, wire to loads 400 to
# 900 um away), and three register clock pins at 201 ps at the typical
# corner on a leaf net whose loads sit on both sides of an SRAM. Each fix
# below works on a list read from the extracted database, so the stage
# changes nothing where nothing misses. Timing is repaired after it by the
# hold ECO (eco_close.tcl) once more, on a new extraction (stage 5_13).
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the wires it reads, and the router then stops on
# the kept wires (DRT-1010, a non-orthogonal wire).
set ::env(FLOW_EXTRACT_DB)   $results/5_11_eco_close.odb
set ::env(FLOW_EXTRACT_SPEF) $results/5_12_eco_before
exec openroad -exit -no_init -threads [thread_count] -log $reports/5_12_extract.log \
  [file join [file dirname [info script]] extract.tcl] > /dev/null

read_db $results/5_11_eco_close.odb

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
  read_spef -corner $corner $results/5_12_eco_before.$corner.spef
}
read_spef -corner typ $results/5_12_eco_before.spef
set_case_analysis 0 [get_ports {test_mode scan_enable}]
report_timing_summary $reports/5_12_timing_before.txt "Last hold ECO database, extracted as for sign-off"
report_port_registers $reports/5_12_port_registers_before.txt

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

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found ix iy
  return [expr {(abs($ix - $x) + abs($iy - $y)) / double($::dbu)}]
}

# =============================================================================
# Output registers short of their budget
# =============================================================================
# The output budget is spent almost all in the pad (9.07 ns of the 4 mA pad
# into 10 pF for bist_done), so the register's own clock-to-output is the
# part left to trim: a register of drive 1 with a margin under 0.03 ns at the
# slow corner takes the same function at drive 2.
set output_margin 0.03
set resized 0
foreach path [find_timing_paths -to [all_outputs] -path_delay max -slack_max $output_margin -group_path_count 100 -endpoint_path_count 1 -corner slow] {
  set q [sta::sta_to_db_pin [get_property $path startpoint]]
  if {$q eq "NULL" || [$q getMTerm] eq "NULL"} {
    continue
  }
  set register [$q getInst]
  set master [[$register getMaster] getName]
  if {![regsub {_1$} $master _2 stronger]} {
    puts "Output register [$register getName] ($master) has no stronger size here"
    continue
  }
  set stronger_master [[ord::get_db] findMaster $stronger]
  if {$stronger_master eq "NULL" || [lsearch -exact $dont_use_cells $stronger] >= 0} {
    puts "Output register [$register getName]: $stronger is not in the library or not to be used"
    continue
  }
  $register swapMaster $stronger_master
  foreach iterm [$register getITerms] {
    touch [$iterm getNet]
  }
  puts "Output register [$register getName] for [get_full_name [get_property $path endpoint]]: [format %.3f [get_property $path slack]] ns, $master to $stronger"
  incr resized
}
puts "Output registers resized: $resized"

# =============================================================================
# Load limit
# =============================================================================
# Sign-off holds every driver to its Liberty max_capacitance at the slow
# corner (0.3 pF for drive 1). A driver over 93% of it here passes its loads
# more than 100 um away to a buffer at their centre, which halves the wire
# each of the two drives. The limits come from the slow Liberty file; a flat
# limit of 93% of the smallest one lists the candidates.
set load_margin 0.93
set cap_limits [dict create]
set file [open [lindex $slow_libs 0]]
set cell ""
set pin ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    set pin ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([\d.]+)} $line -> limit]} {
    dict set cap_limits $cell/$pin $limit
  }
}
close $file
if {![dict size $cap_limits]} {
  error "no max_capacitance read from [lindex $slow_libs 0]"
}
set smallest [tcl::mathfunc::min {*}[dict values $cap_limits]]
set_max_capacitance [expr {$load_margin * $smallest}] [current_design]
report_check_types -max_capacitance -violators -digits 4 -corner slow > $reports/5_12_capacitance.txt
set file [open $reports/5_12_capacitance.txt]
set text [read $file]
close $file
set split 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name load]
      || [string match *u_pad_* $pin_name]} {
    continue
  }
  set driver [sta::sta_to_db_pin [get_pins $pin_name]]
  set key [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
  if {![dict exists $cap_limits $key] || $load < $load_margin * [dict get $cap_limits $key]} {
    continue
  }
  set limit [format %.0f [expr {[dict get $cap_limits $key] * 1000}]]
  set net [$driver getNet]
  if {[$net getSigType] eq "CLOCK"} {
    puts "Load limit: clock net [$net getName] at [format %.1f [expr {$load * 1000}]] of $limit fF is left to the clock checks"
    continue
  }
  lassign [$driver getAvgXY] found x y
  set far {}
  foreach load_pin [input_loads $net] {
    if {[distance $load_pin $x $y] > 100} {
      lappend far $load_pin
    }
  }
  if {![llength $far]} {
    puts "Load limit: $pin_name at [format %.1f [expr {$load * 1000}]] of $limit fF has no load over 100 um away"
    continue
  }
  lassign [centroid $far] far_x far_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] load_split_buffer_$split]
  set buffer_net [odb::dbNet_create $block load_split_net_$split]
  $buffer setLocation $far_x $far_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  foreach load_pin $far {
    $load_pin disconnect
    $load_pin connect $buffer_net
  }
  touch $net
  touch $buffer_net
  puts "Load limit: $pin_name at [format %.1f [expr {$load * 1000}]] of $limit fF passes [llength $far] loads to load_split_buffer_$split, [format %.0f [expr {(abs($far_x - $x) + abs($far_y - $y)) / double($dbu)}]] um away"
  incr split
}
puts "Drivers split: $split"

# =============================================================================
# Clock pin slew at the typical corner
# =============================================================================
# A leaf buffer whose loads lie on both sides of an SRAM keeps those within
# 150 um and gives the far ones a twin of the same size, driven by the same
# net and placed at their centre. The twin takes only CLK pins, of
# registers and of clock gates (on release5 it took two gates of the core
# leaf clkbuf_leaf_27, whose setup loss on the result words, -0.259 ns, the
# repair of stage 5_13 won back by sizing); a leaf with any other far pin,
# such as an SRAM clock, is left as it is. Sign-off judges 150 ps at
# the typical corner; the pin slew read here is the worst of the three
# corners (the slow one), against 140 ps, so it also takes leaves that pass
# at typical and are slow at the slow corner.
set slew_limit 0.140
set slow_drivers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max_rise] < $slew_limit && [get_property $pin slew_max_fall] < $slew_limit} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1} {
    set driver [sta::sta_to_db_pin $driver]
    dict set slow_drivers [[$driver getInst] getName] [$driver getInst]
  }
}
set twins 0
dict for {name inst} $slow_drivers {
  set master [$inst getMaster]
  if {![string match sg13g2_buf* [$master getName]]} {
    puts "Clock slew: $name is no buffer, left as it is"
    continue
  }
  set input_net  [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  lassign [[$inst findITerm X] getAvgXY] found x y
  set near {}
  set far {}
  foreach load_pin [input_loads $output_net] {
    if {[distance $load_pin $x $y] > 150} {
      lappend far $load_pin
    } else {
      lappend near $load_pin
    }
  }
  if {![llength $far] || ![llength $near]} {
    puts "Clock slew: $name has [llength $near] loads within 150 um and [llength $far] beyond, left as it is"
    continue
  }
  set registers_only 1
  foreach load_pin $far {
    if {[[$load_pin getMTerm] getName] ne "CLK"} {
      set registers_only 0
    }
  }
  if {!$registers_only} {
    puts "Clock slew: $name has a pin other than CLK among its far loads, left as it is"
    continue
  }
  # The twin hangs on the same net, which must stay within the fanout
  # limit; antenna diodes do not count.
  set parent_loads 0
  foreach load_pin [input_loads $input_net] {
    if {[[[$load_pin getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr parent_loads
    }
  }
  if {$parent_loads >= 8} {
    puts "Clock slew: $name's input net has $parent_loads loads, and a twin would break the fanout limit, left as it is"
    continue
  }
  lassign [centroid $far] far_x far_y
  set twin [odb::dbInst_create $block $master clock_twin_$twins]
  set twin_net [odb::dbNet_create $block clock_twin_net_$twins]
  $twin_net setSigType CLOCK
  $twin setLocation $far_x $far_y
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect $input_net
  [$twin findITerm X] connect $twin_net
  foreach load_pin $far {
    $load_pin disconnect
    $load_pin connect $twin_net
  }
  touch $input_net
  touch $output_net
  touch $twin_net
  puts "Clock slew: $name keeps [llength $near] loads, clock_twin_$twins takes [llength $far] at [format %.0f [expr {(abs($far_x - $x) + abs($far_y - $y)) / double($dbu)}]] um"
  incr twins
}
puts "Clock twins: $twins"

# =============================================================================
# Legalization of the changed cells
# =============================================================================
# Unchanged cells are locked, so only new and resized cells take new sites.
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
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "Cells changed: [llength $changed]"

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

global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_12_congestion.rpt
global_connect

# =============================================================================
# Detailed route
# =============================================================================
set_routing_layers -signal $signal_layer_min-$signal_layer_max
detailed_route \
  -output_drc $reports/5_12_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
route_antennas $reports/5_12_eco_drc.rpt

filler_placement $fill_cells
global_connect

write_db $results/5_12_eco_trim.odb
