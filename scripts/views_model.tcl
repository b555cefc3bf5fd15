# -----------------------------------------------------------------------------
# views_model.tcl : Liberty timing model of the chip at one corner
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views_settings.tcl]

set corner $::env(VIEWS_CORNER)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_verilog [view_file v]
link_design $views_design
read_sdc [view_file sdc func]
read_view_spef [view_file spef $corner]

# Output loads of the delay tables in pF. The specification's board load of
# 10 pF is one of them, and every pad's own tables reach it.
set load_index {1 2 5 10}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc last_arrival {end} {
  return [get_property [lindex [get_property $end points] end] arrival]
}

# A port's net carries the port's name in the written netlist.
proc port_net {port} {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    error "no net named as port [get_full_name $port]"
  }
  return $net
}

# Arcs count from the pad pin on a port's net, so that the SDC's board
# driver times in front of the model as it does in front of the netlist.
proc pad_pin {port} {
  foreach pin [get_pins -of_objects [port_net $port]] {
    if {[get_property $pin lib_pin_name] ne "" && [get_property $pin direction] ne "unknown"} {
      return $pin
    }
  }
  error "no pad pin on the net of port [get_full_name $port]"
}

proc point_arrival {end pin} {
  foreach point [get_property $end points] {
    if {[get_property $point pin] eq $pin} {
      return [get_property $point arrival]
    }
  }
  error "path from [get_full_name $pin] does not pass its pad pin"
}

proc rising_capture {end} {
  if {[[$end target_clk_edge] transition] ni {rise ^}} {
    error "[get_full_name [get_property $end endpoint]] is captured on a falling clock edge"
  }
}

# A path found by find_timing_paths is only valid until the next search,
# which a pin's arrival or slew can start. Clock pin arrivals are read
# first, and output slews after the paths.
report_worst_slack -max
set clock_pin_arrivals [dict create]
foreach clock [all_clocks] {
  set pin [pad_pin [lindex [get_property $clock sources] 0]]
  foreach side {max min} {
    dict set clock_pin_arrivals [get_name $clock] $side [get_property $pin arrival_${side}_rise]
  }
}

proc clock_pin_arrival {clock side} {
  return [dict get $::clock_pin_arrivals $clock $side]
}

# =============================================================================
# Input checks
# =============================================================================
# Setup and hold of each input against each clock that captures it, at the
# SDC's board driver. Paths under a max delay (resets and scan inputs) are
# left out, as are inputs that case analysis holds constant in this mode.
set checks [dict create]
foreach port [all_inputs -no_clocks] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set pad [pad_pin $port]
  foreach {side role} {max setup min hold} {
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_check] || [$end check_role] ne $role} {
          continue
        }
        rising_capture $end
        set clock [get_name [$end target_clk]]
        set data  [expr {[last_arrival $end] - [point_arrival $end $pad]}]
        set capture [expr {$side eq "max" ? "min" : "max"}]
        set clock_delay [expr {[ns [$end target_clk_delay]] - [clock_pin_arrival $clock $capture]}]
        if {$role eq "setup"} {
          set value [expr {$data - $clock_delay + [ns [$end margin]]}]
        } else {
          set value [expr {$clock_delay + [ns [$end margin]] - $data}]
        }
        dict set checks [get_full_name $port] $clock $role $rf [format %.5f $value]
      }
    }
  }
}

# =============================================================================
# Output delays
# =============================================================================
# Clock pin to output at each load, late for the main model and early for
# the hold model
set delays [dict create]
foreach load $load_index {
  set_load $load [all_outputs]
  set found {}
  foreach port [all_outputs] {
    foreach side {max min} {
      foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          if {[$end is_output_delay]} {
            set clock [get_name [get_property $end startpoint_clock]]
            lappend found $port $clock $side $rf [expr {[last_arrival $end] - [clock_pin_arrival $clock $side]}]
          }
        }
      }
    }
  }
  foreach {port clock side rf delay} $found {
    set slew [get_property [pad_pin $port] slew_${side}_$rf]
    set key [list [get_full_name $port] $clock $side $rf]
    set points [expr {[dict exists $delays {*}$key] ? [dict get $delays {*}$key] : {}}]
    dict set delays {*}$key [concat $points [format "%.5f %.5f" $delay $slew]]
  }
}

# =============================================================================
# Liberty
# =============================================================================
proc quoted {values} {
  return "\"[join $values {, }]\""
}

proc pin_group {out indent port direction} {
  global checks delays load_index
  puts $out "${indent}pin (\"$port\") {"
  puts $out "${indent}  direction : $direction ;"
  if {$direction eq "input"} {
    lassign [port_capacitance $port] rise_least rise_most fall_least fall_most
    puts $out "${indent}  capacitance : [expr {max($rise_most, $fall_most)}] ;"
    foreach rf {rise fall} {
      puts $out "${indent}  ${rf}_capacitance : [set ${rf}_most] ;"
      puts $out "${indent}  ${rf}_capacitance_range ([set ${rf}_least], [set ${rf}_most]) ;"
    }
  } else {
    puts $out "${indent}  capacitance : 0.0 ;"
  }
  if {$port in $::clock_ports} {
    puts $out "${indent}  clock : true ;"
  }
  if {[dict exists $checks $port]} {
    dict for {clock roles} [dict get $checks $port] {
      dict for {role edges} $roles {
        puts $out "${indent}  timing () {"
        puts $out "${indent}    related_pin : \"$clock\" ;"
        puts $out "${indent}    timing_type : ${role}_rising ;"
        dict for {rf value} $edges {
          puts $out "${indent}    ${rf}_constraint (scalar) { values (\"$value\") ; }"
        }
        puts $out "${indent}  }"
      }
    }
  }
  if {[dict exists $delays $port]} {
    dict for {clock sides} [dict get $delays $port] {
      puts $out "${indent}  timing () {"
      puts $out "${indent}    related_pin : \"$clock\" ;"
      puts $out "${indent}    timing_type : rising_edge ;"
      dict for {rf points} [dict get $sides $::model_side] {
        if {[llength $points] != 2 * [llength $load_index]} {
          error "$port $rf has [llength $points] table values"
        }
        foreach {kind offset} {cell 0 transition 1} {
          set group [expr {$kind eq "cell" ? "cell_$rf" : "${rf}_transition"}]
          set values [lmap {delay slew} $points {format %.5f [expr {$offset ? $slew : $delay}]}]
          puts $out "${indent}    $group (load_table) {"
          puts $out "${indent}      index_1 ([quoted $load_index]) ;"
          puts $out "${indent}      values ([quoted $values]) ;"
          puts $out "${indent}    }"
        }
      }
      puts $out "${indent}  }"
    }
  }
  puts $out "${indent}}"
}

set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]

# Ports in name order, bus bits grouped under their bus
set scalars {}
set buses [dict create]
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  if {[get_property [get_ports $port] direction] ni {input output}} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    lappend scalars $port
  }
}

# The timer gives a pin's capacitance over both edges only, so the pad
# pin's rise and fall ranges are read from its Liberty, and the net's wire
# is added: rise minimum and maximum, then fall, in pF.
set pad_library [lindex [corner_libraries $corner] 1]
set file [open $pad_library]
set pad_text [read $file]
close $file

proc port_capacitance {port} {
  set pin  [pad_pin [get_ports $port]]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {![regexp -indices "cell\\s*\\(\"?$cell\"?\\)" $::pad_text cell_at]
      || ![regexp -indices -start [lindex $cell_at 1] "pin\\s*\\(\"?$name\"?\\)" $::pad_text pin_at]} {
    error "no pin $cell/$name in $::pad_library"
  }
  set block [string range $::pad_text [lindex $pin_at 1] end]
  if {[regexp -indices {\n\s*(pin|bus|cell)\s*\(} $block next]} {
    set block [string range $block 0 [lindex $next 0]]
  }
  set wire [sta::capacitance_sta_ui [[port_net [get_ports $port]] wire_capacitance [sta::cmd_scene] max]]
  set values {}
  foreach rf {rise fall} {
    if {![regexp "${rf}_capacitance_range\\s*\\(\\s*(\[0-9.eE+-\]+)\\s*,\\s*(\[0-9.eE+-\]+)\\s*\\)" $block -> least most]} {
      error "no ${rf}_capacitance_range on $cell/$name in $::pad_library"
    }
    lappend values [format %.5f [expr {$least + $wire}]] [format %.5f [expr {$most + $wire}]]
  }
  return $values
}

regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts fraction minus degrees
lassign [lef_size [view_file lef]] width height

foreach {model_side suffix} {max "" min _early} {
  set library ${views_design}_$corner$suffix
  set out [open [view_file lib $corner$suffix] w]
  puts $out "library ($library) {"
  set delays_kind [expr {$suffix eq "" ? "late delays" : "early delays, for read_liberty -min"}]
  puts $out "  comment : \"$views_design at $corner, $delays_kind, written by scripts/views_model.tcl from the final netlist, SPEF and functional SDC\" ;"
  puts $out "  delay_model : table_lookup ;"
  puts $out "  time_unit : \"1ns\" ;"
  puts $out "  voltage_unit : \"1V\" ;"
  puts $out "  current_unit : \"1mA\" ;"
  puts $out "  pulling_resistance_unit : \"1kohm\" ;"
  puts $out "  leakage_power_unit : \"1nW\" ;"
  puts $out "  capacitive_load_unit (1, pf) ;"
  puts $out "  nom_process : 1.0 ;"
  puts $out "  nom_voltage : $volts.$fraction ;"
  puts $out "  nom_temperature : [expr {$minus eq "m" ? -$degrees : $degrees}] ;"
  foreach {attribute value} {input_threshold_pct 50 output_threshold_pct 50 slew_lower_threshold_pct 10 slew_upper_threshold_pct 90} {
    puts $out "  ${attribute}_rise : $value ;"
    puts $out "  ${attribute}_fall : $value ;"
  }
  puts $out "  slew_derate_from_library : 1.0 ;"
  puts $out "  lu_table_template (load_table) {"
  puts $out "    variable_1 : total_output_net_capacitance ;"
  puts $out "    index_1 ([quoted $load_index]) ;"
  puts $out "  }"
  dict for {bus bits} $buses {
    puts $out "  type (${bus}_type) {"
    puts $out "    base_type : array ;"
    puts $out "    data_type : bit ;"
    puts $out "    bit_width : [llength $bits] ;"
    puts $out "    bit_from : [tcl::mathfunc::max {*}$bits] ;"
    puts $out "    bit_to : [tcl::mathfunc::min {*}$bits] ;"
    puts $out "    downto : true ;"
    puts $out "  }"
  }
  puts $out "  cell ($views_design) {"
  puts $out "    area : [format %.1f [expr {$width * $height}]] ;"
  puts $out "    is_macro_cell : true ;"
  puts $out "    dont_touch : true ;"
  puts $out "    interface_timing : true ;"
  foreach port $scalars {
    pin_group $out "    " $port [get_property [get_ports $port] direction]
  }
  dict for {bus bits} $buses {
    set direction [get_property [get_ports "$bus\[[lindex $bits 0]\]"] direction]
    puts $out "    bus (\"$bus\") {"
    puts $out "      bus_type : ${bus}_type ;"
    puts $out "      direction : $direction ;"
    foreach bit [lsort -integer $bits] {
      pin_group $out "      " "$bus\[$bit\]" $direction
    }
    puts $out "    }"
  }
  puts $out "  }"
  puts $out "}"
  close $out
}

puts "Model of $corner: [dict size $checks] inputs with checks, [dict size $delays] outputs with delays"
