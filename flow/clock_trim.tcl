# -----------------------------------------------------------------------------
# clock_trim.tcl : SRAM and port clock trim on extracted wires
# -----------------------------------------------------------------------------

# The taps are chosen at the tree on a global route, which put release10's
# SRAM pins up to 0.08 ns off their extracted advance. Each SRAM clock
# buffer is resized, and where it is still too early a delay cell goes in
# front of it. A new cell's input has no extracted node, so pin arrivals are
# predicted from the old arrival at the buffer input plus what was measured
# behind the new cell. A delay cell that is already in front is resized
# with its buffer, so the sizing stage after the full reroute can shorten
# a delay that came out too long. In front of sg13g2_buf_2, sg13g2_buf_1 is
# about 0.11 ns shorter than the smallest delay gate (ingress_context_2 in
# run closure1).
set sram_delay_cells     {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set sram_delay_limit     [expr {0.25 * ($sram_advance_max - $sram_advance_min)}]
set sram_move_limit      [expr {0.375 * ($sram_advance_max - $sram_advance_min)}]
set sram_move_gain       0.02
set sram_move_share      0.25
set sram_tap_reach       1000.0

proc core_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Output nets of the core tree's buffers, with their arrival and place
proc sram_clock_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/X]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"} {
      continue
    }
    lappend taps [list [$output getNet] [get_property $pin arrival_max_rise] {*}[$inst getLocation]]
  }
  return $taps
}

# Driver-to-load length of a net, summed over its loads, in microns
proc star_length {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set length 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
  }
  return [expr {$length / double([[ord::get_db_block] getDefUnits])}]
}

proc trim_sram_clocks {allow_delay} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set mean   [core_register_mean]
  set target [expr {$mean - $::sram_advance}]
  puts [format "core_clk register mean %.3f ns, SRAM target %.3f ns" $mean $target]
  set delay_index 0
  while {[$block findInst sram_clock_delay_$delay_index] ne "NULL"} {
    incr delay_index
  }
  foreach buffer [$block getInsts] {
    if {![string match sram_clock_buffer_* [$buffer getName]]} {
      continue
    }
    set name [$buffer getName]
    set sram_pin ""
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set sram_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
    if {$sram_pin eq ""} {
      continue
    }
    set input_net [[$buffer findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    set delay_name ""
    if {$driver ne "NULL" && [string match sram_clock_delay_* [[$driver getInst] getName]]} {
      set delay_name [[$driver getInst] getName]
    }
    set first [expr {$delay_name eq "" ? $name : $delay_name}]
    set input_arrival [get_property [get_pins $first/A] arrival_max_rise]
    set best_master   [[$buffer getMaster] getName]
    set best_delay    [expr {$delay_name eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
    set best_error    [expr {abs([get_property [get_pins $sram_pin] arrival_max_rise] - $target)}]
    set start_error   $best_error
    set start_delay   $best_delay

    # Sizes, with the delay cell in front if there is one
    set delay_choices {{}}
    if {$delay_name ne ""} {
      set delay_choices $::sram_delay_cells
    }
    foreach cell $delay_choices {
      if {$cell ne ""} {
        replace_cell [get_cells $delay_name] $cell
      }
      foreach size $::sram_clock_sizes {
        replace_cell [get_cells $name] $size
        set predicted [expr {$input_arrival + [get_property [get_pins $sram_pin] arrival_max_rise] - [get_property [get_pins $first/A] arrival_max_rise]}]
        if {abs($predicted - $target) < $best_error} {
          set best_error  [expr {abs($predicted - $target)}]
          set best_master $size
          set best_delay  $cell
        }
      }
    }
    if {$delay_name ne ""} {
      replace_cell [get_cells $delay_name] $best_delay
    }

    if {$allow_delay && $delay_name eq "" && $best_error > $::sram_delay_limit} {
      replace_cell [get_cells $name] $best_master
      set predicted [expr {$input_arrival + [get_property [get_pins $sram_pin] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      if {$predicted < $target} {
        set delay_name sram_clock_delay_$delay_index
        incr delay_index
        set delay [odb::dbInst_create $block [$db findMaster [lindex $::sram_delay_cells 0]] $delay_name]
        set net [odb::dbNet_create $block $delay_name]
        $net setSigType CLOCK
        lassign [$buffer getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        [$buffer findITerm A] disconnect
        [$delay findITerm A] connect $input_net
        [$delay findITerm X] connect $net
        [$buffer findITerm A] connect $net
        set delay_master ""
        foreach cell $::sram_delay_cells {
          foreach size $::sram_clock_sizes {
            replace_cell [get_cells $delay_name] $cell
            replace_cell [get_cells $name] $size
            set predicted [expr {$input_arrival + [get_property [get_pins $sram_pin] arrival_max_rise] - [get_property [get_pins $delay_name/A] arrival_max_rise]}]
            if {abs($predicted - $target) < $best_error} {
              set best_error   [expr {abs($predicted - $target)}]
              set best_master  $size
              set delay_master $cell
            }
          }
        }
        if {$delay_master eq ""} {
          [$buffer findITerm A] disconnect
          odb::dbInst_destroy $delay
          odb::dbNet_destroy $net
          [$buffer findITerm A] connect $input_net
          set delay_name ""
        } else {
          replace_cell [get_cells $delay_name] $delay_master
          set best_delay $delay_master
        }
      }
    }
    replace_cell [get_cells $name] $best_master

    # Still too late: an earlier tree net nearer the SRAM. Its wire is given
    # the extracted delay per micron of the present tap wire, because the
    # 0.4 ps per micron that was used here put release10's cell_assembly
    # taps 0.19 ns early (0.35 ns predicted for 872 um, 0.12 ns extracted).
    # A pin inside the window keeps its tap, and the moved branch must be
    # short beside the wires of both tap nets, because the load that a move
    # adds is missing from the extracted network. In run closure1 two
    # moves of about 950 um onto clknet_1_0_3_core_clk_core_regs made it
    # 0.04 ns later with a 0.15 ns slew, and the pins below it ended up to
    # 0.12 ns late after the reroute.
    set moved ""
    set predicted [expr {$input_arrival + [get_property [get_pins $sram_pin] arrival_max_rise] - [get_property [get_pins $first/A] arrival_max_rise]}]
    if {$allow_delay && $delay_name eq "" && $predicted > $target + $::sram_move_limit} {
      set behind [expr {$predicted - $input_arrival}]
      lassign [$buffer getLocation] x y
      set tap_driver [[$input_net getFirstOutput] getInst]
      lassign [$tap_driver getLocation] driver_x driver_y
      set present [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double([$block getDefUnits])}]
      set per_micron [expr {($input_arrival - [get_property [get_pins [$tap_driver getName]/X] arrival_max_rise]) / max($present, 100.0)}]
      set best_cost Inf
      if {$present <= $::sram_move_share * [star_length $input_net]} {
        foreach tap [sram_clock_taps] {
          lassign $tap tap_net tap_arrival tap_x tap_y
          set length [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double([$block getDefUnits])}]
          if {$length >= $::sram_tap_reach} {
            continue
          }
          set estimate [expr {$tap_arrival + $per_micron * $length + $behind}]
          set cost [expr {abs($estimate - $target) + 0.0002 * $length}]
          if {$cost < $best_cost && abs($estimate - $target) < $best_error - $::sram_move_gain
              && $length <= $::sram_move_share * [star_length $tap_net]} {
            set best_cost $cost
            set moved $tap_net
            set moved_error [expr {abs($estimate - $target)}]
          }
        }
      }
      if {$moved ne ""} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $moved
        set best_error $moved_error
      }
    }
    puts [format "%s (%s): %.3f ns off the target%s, %s%s%s, %.3f ns predicted" $name $sram_pin $start_error \
      [expr {$start_delay eq "" ? "" : " behind $start_delay"}] $best_master \
      [expr {$best_delay eq "" ? "" : " behind $best_delay"}] \
      [expr {$moved eq "" ? "" : " on [$moved getName]"}] $best_error]
  }
  puts [format "core_clk register mean after the trim %.3f ns" [core_register_mean]]
}

# Line port clocks: the repeater and each port clock buffer take the size
# that gives their registers the earliest latest arrival, because the egress
# outputs have the least room in their 6.2 ns output budget.
proc port_register_latest {buffer} {
  set latest 0.0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^port_clock_buffer_} [$inst getName]]} {
      set arrival [port_register_latest $inst]
    } else {
      set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

proc trim_port_clocks {} {
  set block [ord::get_db_block]
  set buffers {}
  if {[$block findInst line_clk_repeater] ne "NULL"} {
    lappend buffers [$block findInst line_clk_repeater]
  }
  foreach inst [$block getInsts] {
    if {[regexp {^port_clock_buffer_} [$inst getName]]} {
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    set name  [$buffer getName]
    set start [[$buffer getMaster] getName]
    set before [port_register_latest $buffer]
    set best_master $start
    set best_latest $before
    foreach size {sg13g2_buf_8 sg13g2_buf_16} {
      replace_cell [get_cells $name] $size
      set latest [port_register_latest $buffer]
      if {$latest < $best_latest - 0.002} {
        set best_latest $latest
        set best_master $size
      }
    }
    replace_cell [get_cells $name] $best_master
    puts [format "%s: %s, latest register %.3f ns, %s, %.3f ns" $name $start $before $best_master $best_latest]
  }
}
