# -----------------------------------------------------------------------------
# eco_last.tcl : last ECO on the routed database, for misses the settle
# stage leaves (stage 5_17)
# -----------------------------------------------------------------------------
# A clean make signoff at 14 threads (release8) ended stage 5_16 with four
# misses that the 8-thread build (release7) does not have, since the router's
# result depends on its thread count:
#   - bist_fail output setup -0.100 ns at the slow corner. The port's path
#     runs through a hold buffer (hold25920, buf_8, 0.136 ns) that the hold
#     repair put ahead of a net shared by the pad driver and a scan input.
#     bist_done missed by 0.040 ns, with only a buf_16 between its register
#     (drive 2) and its pad, and its clock 3.28 ns after the pin.
#   - one SRAM data pin at 0.639 ns of slew against 0.595 ns, behind a
#     nand2_2 that drives 830 um of wire;
#   - one register output at 308.9 fF against its 300 fF limit, with loads
#     600 um away.
# The repair of stage 5_16 sizes only, and none of the registers nor the
# nand has a stronger size. Each fix below works on a list read from the
# extracted database, so the stage changes nothing where nothing misses:
#   - an output port whose setup slack is under its margin and whose path
#     passes a hold buffer gets a driver of its own, fed from the net ahead of
#     that buffer; the buffer keeps its other loads, so their hold is as it
#     was, and the port's own hold (about 5 ns of slack) loses only the
#     buffer's delay;
#   - an output port short behind its register: a register that drives
#     the port through an inverter becomes the scan flop with a Q_N output,
#     which drives the inverter's loads, and a register that drives the pad
#     net itself gets a buffer for the pad;
#   - an output port still short, with no hold buffer on its path,
#     has its register clocked from the input net of its leaf clock buffer,
#     where the setup slack into the register and the hold slack out of it
#     keep a guard beyond the buffer's delay;
#   - a driver whose net misses its slew or capacitance limit gets a buffer
#     beside it, which takes the loads more than 50 um away; the new stage
#     adds delay only to paths with more than a guard of setup slack, and
#     added delay costs no hold.
# No hold repair runs after this stage: the only change that takes hold
# slack from a register-to-register path, the earlier clock, is made only
# where the slack keeps a guard of 0.1 ns beyond the buffer's delay.
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set eco_in  5_16_eco_settle
set eco_out 5_17_eco_last
set step    5_17

# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the wires it reads, and the router then stops on
# the kept wires (DRT-1010, a non-orthogonal wire).
set ::env(FLOW_EXTRACT_DB)   $results/$eco_in.odb
set ::env(FLOW_EXTRACT_SPEF) $results/${step}_eco_before
exec openroad -exit -no_init -threads [thread_count] -log $reports/${step}_extract.log \
  [file join [file dirname [info script]] extract.tcl] > /dev/null

read_db $results/$eco_in.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

foreach {corner scale} $capacitance_scale {
  read_spef -corner $corner $results/${step}_eco_before.$corner.spef
}
set_case_analysis 0 [get_ports {test_mode scan_enable}]
report_timing_summary $reports/${step}_timing_before.txt "$eco_in database, extracted as for sign-off"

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

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found ix iy
  return [expr {(abs($ix - $x) + abs($iy - $y)) / double($::dbu)}]
}

# The worst setup slack through a pin at the slow corner; a pin on no
# constrained path reads as a large slack.
proc setup_slack_through {pin_name} {
  set paths [find_timing_paths -through [get_pins $pin_name] -path_delay max -corner slow -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# =============================================================================
# Output ports behind a hold buffer
# =============================================================================
set port_margin      0.03
set port_hold_guard  1.0
set port_driver      sg13g2_buf_16
set port_fixes [list]
# The paths of one search are freed by the next, so the ports and their
# slacks are read out first.
set port_slacks [list]
foreach path [find_timing_paths -to [all_outputs] -path_delay max -slack_max $port_margin \
                -group_path_count 100 -endpoint_path_count 1 -corner slow] {
  lappend port_slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
foreach {port port_slack} $port_slacks {
  # The port's pad input, then back through the buffers that drive it, as
  # far as the first hold buffer or the first cell that is no buffer.
  set bterm [$block findBTerm $port]
  set pad_input ""
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set pad_input [[$iterm getInst] findITerm c2p]
      }
    }
  }
  set hold_input ""
  set hold_name  ""
  if {$pad_input ne "" && $pad_input ne "NULL"} {
    set net [$pad_input getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        break
      }
      if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_input [$inst findITerm A]
        set hold_name  [$inst getName]
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  if {$hold_input eq "" || $pad_input eq "" || $pad_input eq "NULL"} {
    puts "Port $port: setup slack [format %.3f $port_slack] ns, no hold buffer on its path, left as it is"
    continue
  }
  set hold_paths [find_timing_paths -to [get_ports $port] -path_delay min -corner fast -group_path_count 1]
  set hold_slack [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : 1e9}]
  if {$hold_slack < $port_hold_guard} {
    puts "Port $port: hold slack [format %.3f $hold_slack] ns under the guard of $port_hold_guard ns, left as it is"
    continue
  }
  lappend port_fixes [list $port $port_slack $hold_slack $hold_name $hold_input $pad_input]
}
set ports_fixed 0
set ports_done [list]
foreach fix $port_fixes {
  lassign $fix port slack hold_slack hold_name hold_input pad_input
  set source_net [$hold_input getNet]
  set pad_net    [$pad_input getNet]
  set driver     [$pad_net getFirstOutput]
  set location   [expr {$driver ne "NULL" ? [[$driver getInst] getLocation] : [[$hold_input getInst] getLocation]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_driver] port_driver_$ports_fixed]
  set buffer_net [odb::dbNet_create $block port_driver_net_$ports_fixed]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm X] connect $buffer_net
  $pad_input disconnect
  $pad_input connect $buffer_net
  touch $source_net
  touch $pad_net
  touch $buffer_net
  puts "Port $port: setup slack [format %.3f $slack] ns through $hold_name, hold slack [format %.3f $hold_slack] ns; port_driver_$ports_fixed ($port_driver) drives the pad from [$source_net getName]"
  lappend ports_done $port
  incr ports_fixed
}
puts "Output ports given a driver of their own: $ports_fixed"

# =============================================================================
# Output ports behind their register: an inverter taken into the flop, or a
# buffer of their own
# =============================================================================
# An output whose register stores the complement of the port (a register
# that resets to 1, built from a flop that resets to 0) reaches its pad
# through an inverter on Q. The scan flop with both outputs, sg13g2_sdfrbp_2,
# gives that complement on Q_N, 0.12 ns sooner than sg13g2_sdfrbpq_2's Q and
# an inv_2 (0.260 against 0.381 ns into 9 fF at the slow corner), so the flop
# is swapped, keeps its name and its other pins, and drives the inverter's
# loads from Q_N; Q keeps any other load, such as the next scan input. An
# output whose register drives the pad's net itself, pad pin and scan wire
# together, gets a buffer beside the register for the pad alone, as the
# other outputs of its port have from placement. Either is made only where
# the setup slack into the register keeps a guard beyond a flop's own spread.
set register_setup_guard 0.1
set complement_flop      sg13g2_sdfrbp_2
set port_buffer          sg13g2_buf_8
set ports_registered 0
proc register_setup_in {register} {
  set worst 1e9
  foreach iterm [$register getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B} && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [$register getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
foreach {port port_slack} $port_slacks {
  if {[lsearch -exact $ports_done $port] >= 0 || $port_slack >= $port_margin} {
    continue
  }
  set bterm [$block findBTerm $port]
  set pad_input "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad_input [[$iterm getInst] findITerm c2p]
    }
  }
  if {$pad_input eq "NULL" || [$pad_input getNet] eq "NULL"} {
    continue
  }
  set net [$pad_input getNet]
  set inverter ""
  set register ""
  set direct 1
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL"} {
      if {[[$driver getMTerm] getName] eq "Q"} {
        set register $inst
      }
      break
    }
    set direct 0
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master] && $inverter eq ""} {
      set inverter $inst
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$register eq ""} {
    puts "Port $port: setup slack [format %.3f $port_slack] ns, no register found behind its buffers and inverter, left as it is"
    continue
  }
  set reg_name [$register getName]
  set setup_in [register_setup_in $register]
  if {$setup_in < $register_setup_guard} {
    puts "Port $port: setup slack [format %.3f $port_slack] ns, setup into $reg_name [format %.3f $setup_in] ns under the guard, left as it is"
    continue
  }
  if {$inverter ne "" && [string match sg13g2_sdfrbpq_* [[$register getMaster] getName]]} {
    set q_net   [[$register findITerm Q] getNet]
    set inv_out [[$inverter findITerm Y] getNet]
    set inv_name [$inverter getName]
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $complement_flop] port_flop_$ports_registered]
    $flop setOrient [$register getOrient]
    $flop setLocation {*}[$register getLocation]
    $flop setPlacementStatus PLACED
    foreach iterm [$register getITerms] {
      set pin_net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$pin_net eq "NULL" || $pin eq "Q"} {
        continue
      }
      $iterm disconnect
      [$flop findITerm $pin] connect $pin_net
    }
    [$register findITerm Q] disconnect
    [$inverter findITerm A] disconnect
    [$inverter findITerm Y] disconnect
    odb::dbInst_destroy $inverter
    odb::dbInst_destroy $register
    $flop rename $reg_name
    [$flop findITerm Q_N] connect $inv_out
    if {[llength [$q_net getITerms]]} {
      [$flop findITerm Q] connect $q_net
    } else {
      if {[$q_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$q_net getWire]
      }
      dict unset touched [$q_net getName]
      odb::dbNet_destroy $q_net
    }
    foreach iterm [$flop getITerms] {
      touch [$iterm getNet]
    }
    puts "Port $port: setup slack [format %.3f $port_slack] ns, setup into $reg_name [format %.3f $setup_in] ns; $reg_name becomes $complement_flop and drives [$inv_out getName] from Q_N in place of $inv_name"
  } elseif {$inverter eq "" && $direct} {
    set pad_net [$pad_input getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$ports_registered]
    set buffer_net [odb::dbNet_create $block port_buffer_net_$ports_registered]
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $pad_net
    [$buffer findITerm X] connect $buffer_net
    $pad_input disconnect
    $pad_input connect $buffer_net
    touch $pad_net
    touch $buffer_net
    puts "Port $port: setup slack [format %.3f $port_slack] ns, setup into $reg_name [format %.3f $setup_in] ns; port_buffer_$ports_registered ($port_buffer) beside $reg_name drives the pad"
  } else {
    puts "Port $port: setup slack [format %.3f $port_slack] ns, [expr {$inverter ne "" ? "an inverter behind a [[$register getMaster] getName]" : "buffers"}] between $reg_name and the pad, left as it is"
    continue
  }
  lappend ports_done $port
  incr ports_registered
}
puts "Output registers given a complement flop or a buffer: $ports_registered"

# =============================================================================
# Output ports with no hold buffer: the register's clock one buffer earlier
# =============================================================================
# On release8, bist_done missed by 0.040 ns with nothing but a buf_16 between
# its register (already at drive 2) and its 4 mA pad: the part left to trim
# is the launch clock, which arrives 3.28 ns after the pin at the slow corner.
# A register whose leaf clock buffer is a plain buffer takes its clock from
# that buffer's input net, which launches it earlier by the buffer's delay
# (with its wire). That costs the same delay on the setup paths into the
# register and on the hold paths out of it, so the move is made only where
# both slacks keep a guard beyond it, and only where it makes up the port's
# miss.
# The register must also arrive later than the mean of its clock's
# registers and stay within skew_window of it after the move, since sign-off
# holds each port register within 0.5 ns of that mean; an egress register of
# the line clock, already the earliest, is thus left alone.
set skew_guard  0.1
set skew_window 0.35
set clock_means [dict create]
proc clock_mean {clock} {
  if {![dict exists $::clock_means $clock]} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    dict set ::clock_means $clock [expr {$count ? $sum / $count : 0.0}]
  }
  return [dict get $::clock_means $clock]
}
set ports_skewed 0
foreach {port port_slack} $port_slacks {
  if {[lsearch -exact $ports_done $port] >= 0 || $port_slack >= 0} {
    continue
  }
  set bterm [$block findBTerm $port]
  set pad_input "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad_input [[$iterm getInst] findITerm c2p]
    }
  }
  if {$pad_input eq "NULL"} {
    continue
  }
  set register ""
  set net [$pad_input getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      set register $inst
    }
    break
  }
  if {$register eq ""} {
    puts "Port $port: no register found behind its pad buffers, left as it is"
    continue
  }
  set clock_pin [$register findITerm CLK]
  set leaf [[$clock_pin getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![string match sg13g2_buf_* [[[$leaf getInst] getMaster] getName]]} {
    puts "Port $port: the clock of [$register getName] comes from no buffer, left as it is"
    continue
  }
  set leaf_inst  [$leaf getInst]
  set leaf_input [[$leaf_inst findITerm A] getNet]
  set reg_name   [$register getName]
  set leaf_name  [$leaf_inst getName]
  set gain_slow [expr {[get_property [get_pins $reg_name/CLK] arrival_max_rise] - [get_property [get_pins $leaf_name/A] arrival_max_rise]}]
  set cost_fast [expr {[get_property [get_pins $reg_name/CLK] arrival_min_rise] - [get_property [get_pins $leaf_name/A] arrival_min_rise]}]
  set setup_in 1e9
  foreach iterm [$register getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins $reg_name/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $setup_in} {
        set setup_in $slack
      }
    }
  }
  set hold_out 1e9
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins $reg_name/[[$iterm getMTerm] getName]] slack_min]
      if {$slack ne "" && $slack < $hold_out} {
        set hold_out $slack
      }
    }
  }
  set clock   [get_full_name [lindex [get_property [get_pins $reg_name/CLK] clocks] 0]]
  set mean    [clock_mean $clock]
  set arrival [get_property [get_pins $reg_name/CLK] arrival_max_rise]
  set figures "setup slack [format %.3f $port_slack] ns, [$leaf_inst getName] gives [format %.3f $gain_slow] ns slow and [format %.3f $cost_fast] ns fast, setup in [format %.3f $setup_in] ns, hold out [format %.3f $hold_out] ns, clock at [format %.3f $arrival] ns against the $clock mean of [format %.3f $mean] ns"
  if {$port_slack + $gain_slow < $port_margin
      || $setup_in < $gain_slow + $skew_guard
      || $hold_out < $cost_fast + $skew_guard
      || $arrival < $mean
      || $arrival - $gain_slow < $mean - $skew_window} {
    puts "Port $port: $figures; left as it is"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $leaf_input
  touch [[$leaf_inst findITerm X] getNet]
  touch $leaf_input
  puts "Port $port: $figures; [$register getName] clocked from [$leaf_input getName]"
  incr ports_skewed
}
puts "Output registers clocked one buffer earlier: $ports_skewed"

# =============================================================================
# Slew and capacitance
# =============================================================================
# The violators at the slow corner against the Liberty limits, as sign-off
# reads them; the pad pins face the board and are left to their own rules.
set electrical_buffer sg13g2_buf_8
set near_distance     50.0
set setup_guard       0.3
report_check_types -max_slew -max_capacitance -violators -digits 4 -corner slow > $reports/${step}_electrical.txt
set file [open $reports/${step}_electrical.txt]
set text [read $file]
close $file
set drivers [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]
      || [string match *u_pad_* $pin_name]} {
    continue
  }
  set db_pin [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$db_pin getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    puts "Electrical: $pin_name is on a clock net or on none, left to the clock stages"
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "Electrical: $pin_name has no driver in the core, left as it is"
    continue
  }
  dict lappend drivers [$driver getInst] $pin_name
}
set split 0
dict for {inst pins} $drivers {
  set driver ""
  foreach iterm [$inst getITerms] {
    if {$driver eq "" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driver $iterm
    }
  }
  set net [$driver getNet]
  set driver_name [$inst getName]/[[$driver getMTerm] getName]
  set slack [setup_slack_through $driver_name]
  if {$slack < $setup_guard} {
    puts "Electrical: $driver_name misses at [join $pins {, }] with setup slack [format %.3f $slack] ns, under the guard, left as it is"
    continue
  }
  lassign [$driver getAvgXY] found x y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [distance $iterm $x $y] > $near_distance} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    puts "Electrical: $driver_name misses at [join $pins {, }] with no load over $near_distance um away, left as it is"
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $electrical_buffer] last_buffer_$split]
  set buffer_net [odb::dbNet_create $block last_net_$split]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  touch $net
  touch $buffer_net
  puts "Electrical: $driver_name misses at [join $pins {, }], setup slack [format %.3f $slack] ns; last_buffer_$split ($electrical_buffer) beside it takes [llength $far] loads over $near_distance um away"
  incr split
}
puts "Drivers given a buffer: $split"

# =============================================================================
# Legalization and routing of the changed cells
# =============================================================================
# Unchanged cells are locked, so only new cells take new sites.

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
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${step}_congestion.rpt
global_connect

set_routing_layers -signal $signal_layer_min-$signal_layer_max
detailed_route \
  -output_drc $reports/${step}_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
route_antennas $reports/${step}_eco_drc.rpt

filler_placement $fill_cells
global_connect

write_db $results/$eco_out.odb
