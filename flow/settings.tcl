# -----------------------------------------------------------------------------
# settings.tcl : physical design settings by flow stage
# -----------------------------------------------------------------------------

# =============================================================================
# Kit
# =============================================================================
set platform_dir         $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir              $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters         {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend lef_files $kit_dir/sg13g2_sram/lef/$master.lef
}

set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
  lappend slow_libs $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

set dont_use_cells       {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}

# Setup is repaired at the slow corner and hold at both.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# =============================================================================
# Floorplan
# =============================================================================
set target_utilization   0.53
set site_name            CoreSite
set keep_out_size        250.0
set core_to_pad          40.0
set pad_depth            180.0
set bond_pad_size        70.0
set seal_ring_offset     70.0
set pad_pitch_min        80.0

# =============================================================================
# Pad ring
# =============================================================================
# Ports and supply pad instances in placement order: west and east from
# south to north, north and south from west to east.
set pads_west {
  u_pad_vdd_west_0 u_pad_iovss_west_0 core_rst_n line_rst_n core_clk
  ingress_data[0] ingress_data[1] ingress_data[2] ingress_data[3] line_clk
  ingress_data[4] ingress_data[5] ingress_data[6] ingress_data[7]
  ingress_parity ingress_spe ingress_c1j1
  u_pad_vss_west_0 u_pad_iovdd_west_0 u_pad_vdd_west_1
}
set pads_east {
  u_pad_vss_east_0 u_pad_iovdd_east_0 bist_done bist_fail bist_start
  egress_data[0] egress_data[1] egress_data[2] egress_data[3]
  egress_c1j1 egress_spe egress_parity
  egress_data[4] egress_data[5] egress_data[6] egress_data[7]
  scan_enable test_mode u_pad_iovss_east_0 u_pad_vdd_east_0 u_pad_vss_east_1
}
set pads_north {
  u_pad_vdd_north_0 u_pad_iovss_north_0
  fabric_tx_data[0] fabric_tx_data[1] fabric_tx_data[2] fabric_tx_data[3]
  fabric_tx_data[4] fabric_tx_data[5] fabric_tx_data[6] fabric_tx_data[7]
  fabric_tx_soc fabric_tx_valid fabric_tx_parity
  fabric_tx_data[8] fabric_tx_data[9] fabric_tx_data[10] fabric_tx_data[11]
  fabric_tx_data[12] fabric_tx_data[13] fabric_tx_data[14] fabric_tx_data[15]
  u_pad_iovdd_north_0 u_pad_vss_north_0
}
# The last three south pads face the keep-out, so they are supply pads.
set pads_south {
  u_pad_iovdd_south_0 fabric_rst_n
  fabric_rx_data[0] fabric_rx_data[1] fabric_rx_data[2] fabric_rx_data[3]
  fabric_rx_data[4] fabric_rx_data[5] fabric_rx_data[6] fabric_rx_data[7]
  fabric_rx_soc fabric_rx_valid fabric_clk fabric_rx_parity fabric_rx_credit
  fabric_rx_data[8] fabric_rx_data[9] fabric_rx_data[10] fabric_rx_data[11]
  fabric_rx_data[12] fabric_rx_data[13] fabric_rx_data[14] fabric_rx_data[15]
  u_pad_vss_south_0 u_pad_iovss_south_0 u_pad_vdd_south_0
}

# =============================================================================
# Macros
# =============================================================================
set macro_channel        120.0
set macro_halo           10.0
set macro_spacing        10.0
set east_row_width       150.0
set macro_keep_out_space 60.0

# =============================================================================
# Reports
# =============================================================================
# A path from find_timing_paths is only valid until the next search.
proc group_summary {group side} {
  set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
  if {![llength $worst]} {
    return [format "%-18s %-5s %10s %10s %8s" $group $side - - 0]
  }
  set worst_slack [get_property $worst slack]
  set failing [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [format "%-18s %-5s %10.3f %10.3f %8d" $group $side $worst_slack $total [llength $failing]]
}

proc report_timing_summary {file_name title} {
  set summary [open $file_name w]
  puts $summary $title
  puts $summary ""
  puts $summary [format "%-18s %-5s %10s %10s %8s" "Path group" "Check" "WNS (ns)" "TNS (ns)" "Failing"]
  foreach group [sta::path_group_names] {
    foreach side {max min} {
      puts $summary [group_summary $group $side]
    }
  }
  close $summary
  puts [read [open $file_name]]
}

# =============================================================================
# Clock tree
# =============================================================================
# Tree buffers are sized from their loads. A clock wire on Metal4 and Metal5
# reads about 0.18 fF and 1.27 ohm per micron at the slow corner (release
# 1.0's SPEF, tree level nets over 300 um), so 250 um of it adds about 45 fF
# and 10 ps, and a buffer's slew follows its load. A leaf of eight flops (22 fF
# of clock pins, 30 to 40 fF of wire) gives sg13g2_buf_4 a slew of about
# 110 ps at the slow corner, and a tree level of eight buffer inputs over
# 250 um gives sg13g2_buf_8 about 80 ps. sg13g2_buf_16, which the tree
# builder took nearly everywhere before, takes four times the internal power
# of sg13g2_buf_4 and its input five times the charge.
set clock_buffers        {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer      sg13g2_buf_8
set cts_tree_buffer      sg13g2_buf_8
set cts_leaf_buffer      sg13g2_buf_4
set gated_root_buffer    sg13g2_buf_8
set gated_leaf_buffer    sg13g2_buf_4
set gated_leaf_span      120.0
set clock_pad_buffer     sg13g2_buf_16
set sram_clock_buffer    sg13g2_buf_8
set sram_clock_sizes     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set port_clock_buffer    sg13g2_buf_8
# Line clock balance at the tree (cts.tcl): the cells of stage 5_10 until
# run tree2.
set ingress_clock_delay  sg13g2_dlygate4sd3_1
set transmit_clock_delay sg13g2_buf_1
# Far clock loads at the tree (cts.tcl): clock pin slew read on placement
# estimates at the slow corner, and the distance of a far load (stage 5_15's).
set clock_tree_slew      0.150
set far_load_distance    150.0
set far_load_move        30.0
set line_trunk_reach     1000.0
set egress_repeater_fraction 0.9
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  250
set sram_advance_min     0.8
set sram_advance_max     1.0
set hold_margin          0.05
# Setup margin of the last sizing repair, which the antenna rounds follow:
# their diodes and rerouted nets took 0.017 ns from the worst core_clk path
# of release-1.0 (+0.011 ns into them, -0.006 ns after), with no repair
# behind them. The earlier repairs keep no margin, since later stages repair
# again. The margin is 0.10 ns, so that the outputs keep release 1.0's
# +0.067 ns: with 0.05 ns, run tree2 left egress_data[1] at +0.057 ns; on
# tree2's 5_15_eco_twin.odb (trial trD, 4 threads) 0.10 ns sized 8 cells and
# took the worst output from +0.049 to +0.064 ns.
set antenna_setup_margin 0.10
# A wider shift margin would pad every chain link that is near zero: 0.2 ns
# put in 6,086 hold buffers.
set shift_hold_margin    0.05

# Clock arrival of the registers behind each interface, against the mean over
# every register of their clock, as the sign-off's port skew items take it.
# With one corner loaded an arrival is the middle of the early and late
# arrival, as in the sign-off's figures. With several, the early arrival
# would come from the fast corner, so the late arrival alone is taken.
# Registers of another clock on a port path are left out.
proc clock_pin_arrival {pin} {
  if {[llength [sta::scenes]] > 1} {
    return [get_property $pin arrival_max_rise]
  }
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc report_port_registers {file_name} {
  set groups {
    line_clk   "line ingress"    input  ingress_*
    line_clk   "line egress"     output egress_*
    line_clk   "fabric transmit" output fabric_tx_*
    fabric_clk "fabric receive"  input  fabric_rx_*
  }
  set means [dict create]
  foreach clock {line_clk fabric_clk} {
    set all [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {clock_pin_arrival $pin}]
    dict set means $clock [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  }
  set arrivals [dict create]
  foreach {clock name direction pattern} $groups {
    if {$direction eq "input"} {
      set pins [get_fanout -from [get_ports $pattern] -endpoints_only -flat]
    } else {
      set pins [get_fanin -to [get_ports $pattern] -startpoints_only -flat]
    }
    set cells {}
    foreach pin $pins {
      if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
        lappend cells [get_full_name $cell]
      }
    }
    foreach cell [lsort -unique $cells] {
      foreach pin [get_pins -of_objects [get_cells $cell]] {
        if {[get_property $pin lib_pin_name] eq "CLK"
            && $clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
          dict lappend arrivals $name [clock_pin_arrival $pin]
        }
      }
    }
  }
  set out [open $file_name w]
  puts $out [format "%-16s %6s %9s %9s %9s %11s" Interface Count "Min (ns)" "Mean" "Max" "Off mean"]
  foreach {clock name direction pattern} $groups {
    if {![dict exists $arrivals $name]} {
      puts $out [format "%-16s %6d" $name 0]
      continue
    }
    set values [dict get $arrivals $name]
    set mean   [dict get $means $clock]
    set worst  [expr {max(abs([tcl::mathfunc::min {*}$values] - $mean), abs([tcl::mathfunc::max {*}$values] - $mean))}]
    puts $out [format "%-16s %6d %9.3f %9.3f %9.3f %11.3f" $name [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values] $worst]
  }
  puts $out ""
  dict for {clock mean} $means {
    puts $out [format "Mean over every %s register: %.3f ns" $clock $mean]
  }
  if {[llength [sta::scenes]] > 1} {
    puts $out "Late arrivals, [llength [sta::scenes]] corners loaded"
  } else {
    puts $out "Middle of early and late arrivals, one corner"
  }
  close $out
  puts [read [open $file_name]]
}

# SRAM clock pins against the mean of the core clock's register leaves
proc report_sram_clocks {file_name} {
  set total 0.0
  set count 0
  set sram_pins {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sram_pins $pin
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$total / $count}]
  set out [open $file_name w]
  puts $out [format "Register leaves of core_clk: %d, mean arrival %.3f ns at the slow corner" $count $mean]
  puts $out ""
  puts $out [format "%-56s %10s %12s" "SRAM clock pin" "Arrival" "Ahead (ns)"]
  foreach pin $sram_pins {
    set arrival [get_property $pin arrival_max_rise]
    puts $out [format "%-56s %10.3f %12.3f" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
  }
  close $out
  puts [read [open $file_name]]
}

# =============================================================================
# Routing
# =============================================================================
set signal_layer_min     Metal1
set signal_layer_max     Metal5
set global_route_min     Metal2
set track_pitch_x        0.48
set track_pitch_y        0.42
set clock_layer_min      Metal4
set antenna_diode        sg13g2_antennanp
set layer_adjustments    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction as sign-off makes it: via resistance from the technology LEF,
# where setRC.tcl has a tenth of it for estimates, the nominal rules, and
# capacitance scaled by the spread of the kit's other rule sets.
set capacitance_scale    {slow 1.12 fast 0.88}

proc extract_corners {spef_base} {
  set lef [open $::platform_dir/lef/sg13g2_tech.lef]
  set text [read $lef]
  close $lef
  set tech [ord::get_db_tech]
  set cut ""
  foreach line [split $text "\n"] {
    if {[regexp {^LAYER (\w+)} $line -> name]} {
      set cut ""
      set layer $name
    } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
      set cut $layer
    } elseif {$cut ne "" && [regexp {^\s*RESISTANCE\s+([\d.]+)} $line -> ohms]} {
      [$tech findLayer $cut] setResistance $ohms
      set cut ""
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_base.spef
  set source [open $spef_base.spef]
  set spef [read $source]
  close $source
  foreach {corner scale} $::capacitance_scale {
    set scaled [open $spef_base.$corner.spef w]
    puts -nonewline $scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
    close $scaled
    read_spef -corner $corner $spef_base.$corner.spef
  }
}

# Antenna repair on the detailed route: each round places diodes and routes
# the touched nets again, until check_antennas is clean. Each round costs a
# whole detailed route (8 to 10 minutes at 14 threads: pin access, track
# assignment and the first two passes over the die), and in release8 twelve
# such rounds in the intermediate ECO stages took about two hours. Only the
# last two ECO stages (5_16 and 5_17) repair antennas now: an intermediate
# stage counts its violations and leaves them, since each later stage routes
# again only the nets that it touches, and the last stages then repair all
# that are left. The diodes come after the last setup and hold repair of
# 5_16, and 5_17 reads them in its own extraction.
set antenna_rounds       4
set antenna_repair_steps {5_16 5_17}

proc route_antennas {drc_report} {
  # The step is the report's prefix, as in 5_16_eco_drc.rpt.
  set step [join [lrange [split [file tail $drc_report] _] 0 1] _]
  if {[lsearch -exact $::antenna_repair_steps $step] < 0} {
    puts "Antenna nets left for the last ECO stages ($step): [check_antennas]"
    return
  }
  for {set round 0} {$round < $::antenna_rounds} {incr round} {
    set violations [check_antennas]
    puts "Antenna round $round: $violations nets"
    if {$violations == 0} {
      return
    }
    repair_antennas $::antenna_diode -ratio_margin 10
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
  puts "Antenna nets after $::antenna_rounds rounds: [check_antennas]"
}

# =============================================================================
# Scan
# =============================================================================
set scan_chains          {core_clk 6 line_clk 1 fabric_clk 1}

# =============================================================================
# Placement
# =============================================================================
set place_density        0.60

# Cells that belong at a pad go to the core edge in front of it. Where a
# macro or the keep-out lies there, they go to its far side, away from the
# pad, so that they land in rows.
proc pad_site {pad} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set core   [$block getCoreArea]
  set inset  [expr {round(5.0 * $dbu)}]
  set margin [expr {round(($::macro_halo + 5.0) * $dbu)}]
  set box    [$pad getBBox]
  set pad_x  [expr {([$box xMin] + [$box xMax]) / 2}]
  set pad_y  [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($pad_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($pad_y, [$core yMin] + $inset), [$core yMax] - $inset)}]

  set obstacles [lmap blockage [$block getBlockages] {$blockage getBBox}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach obstacle $obstacles {
    set x0 [expr {[$obstacle xMin] - $margin}]
    set y0 [expr {[$obstacle yMin] - $margin}]
    set x1 [expr {[$obstacle xMax] + $margin}]
    set y1 [expr {[$obstacle yMax] + $margin}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    if {$pad_y > [$core yMax]} {
      set y $y0
    } elseif {$pad_y < [$core yMin]} {
      set y $y1
    } elseif {$pad_x > [$core xMax]} {
      set x $x0
    } else {
      set x $x1
    }
  }
  return [list $x $y]
}

# Until the tree is built, latencies go on the clock pins, not on the clocks,
# so that port budgets still count from the clock pin as the sign-off pin
# timing does. Register leaves are planned 1.0 ns after the pin and SRAM
# clocks 0.9 ns ahead of them.
set register_latency     1.0
set sram_advance         0.9

proc planned_clock_latency {} {
  set sram_clock_pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      lappend sram_clock_pins $pin
    }
  }
  set_clock_latency $::register_latency [all_registers -edge_triggered -clock_pins]
  set_clock_latency [expr {$::register_latency - $::sram_advance}] $sram_clock_pins
}
