# -----------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock taps and repair
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_db $results/3_3_place.odb
read_corner_libraries
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer_min
set_dont_use $dont_use_cells
unset_case_analysis [get_ports {test_mode scan_enable}]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# Clock roots
# =============================================================================
# The pad's net and the trunk from the pad buffer carry the double-width
# rule. The pad buffer is added after the tree, because the tree builder
# skips a net that already has a buffer.
create_ndr -name clock_trunk -width {*2} -spacing {*2}

set root_nets [dict create]
set root_pads [dict create]
foreach clock {core_clk line_clk fabric_clk} {
  set port [$block findBTerm $clock]
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      dict set root_pads $clock [$iterm getInst]
      dict set root_nets $clock [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
}

# =============================================================================
# Line port registers
# =============================================================================
# The line clock must reach the egress registers early, across the die,
# for their 6.2 ns output budget, which a balanced tree does not. The port registers of the
# line interfaces leave the tree and are fed from the trunk by their own
# buffers once it is built.
set_case_analysis 0 [get_ports {test_mode scan_enable}]
set port_groups {}
foreach {name direction pattern} {
  ingress         input  ingress_*
  egress          output egress_*
  fabric_transmit output fabric_tx_*
} {
  if {$direction eq "input"} {
    set pins [get_fanout -from [get_ports $pattern] -flat -endpoints_only]
  } else {
    set pins [get_fanin -to [get_ports $pattern] -flat -startpoints_only]
  }
  set clock_pins {}
  foreach pin $pins {
    if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] eq [dict get $root_nets line_clk] && $iterm ni $clock_pins} {
      lappend clock_pins $iterm
    }
  }
  foreach iterm $clock_pins {
    $iterm disconnect
  }
  puts "Line port registers, $name: [llength $clock_pins]"
  lappend port_groups $name $clock_pins
}
unset_case_analysis [get_ports {test_mode scan_enable}]

# =============================================================================
# SRAM clock pins
# =============================================================================
# The SRAM clock pins leave the register tree, so that they can be hung
# from an earlier point of it once it is built.
# Only pins on the ungated core clock are moved.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] eq [dict get $root_nets core_clk]} {
      lappend sram_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# =============================================================================
# Gated subtrees
# =============================================================================
# Each clock gate drives its own small tree, built here from its loads, so
# the tree builder leaves these nets alone. Loads are split by location into
# leaf groups of at most cts_cluster_size, each with a leaf buffer at its
# centre, and a group whose loads span more than gated_leaf_span is split
# again. A gate's registers are not placed together: split by count alone,
# the leaves of run tree2 spanned 205 um at the median and up
# to 883 um, and the route's slew stages twinned 146 of them. A gate drives one leaf buffer itself. With more leaves a root
# buffer beside the gate drives them, and past eight leaves a middle level
# is added.
proc split_loads {iterms groups} {
  if {$groups <= 1} {
    return [list $iterms]
  }
  set placed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $iterm $x $y]
  }
  set xs [lmap entry $placed {lindex $entry 1}]
  set ys [lmap entry $placed {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set placed [lsort -integer -index $axis $placed]
  set low_groups [expr {$groups / 2}]
  set count [expr {int(round(double([llength $placed]) * $low_groups / $groups))}]
  set low  [lmap entry [lrange $placed 0 [expr {$count - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $placed $count end] {lindex $entry 0}]
  return [concat [split_loads $low $low_groups] [split_loads $high [expr {$groups - $low_groups}]]]
}

proc load_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc load_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

set gated_index 0
proc gated_buffer {master iterms name_prefix} {
  set block [ord::get_db_block]
  set name ${name_prefix}_$::gated_index
  incr ::gated_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  lassign [load_centre $iterms] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $buffer
}

set gated_counts [dict create]
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set leaf_count [expr {int(ceil(double([llength $loads]) / $cts_cluster_size))}]
  set groups {}
  set pending [split_loads $loads $leaf_count]
  while {[llength $pending]} {
    set pending [lassign $pending group]
    if {[llength $group] > 1 && [load_span $group] > $gated_leaf_span} {
      lappend pending {*}[split_loads $group 2]
    } else {
      lappend groups $group
    }
  }
  set leaves {}
  foreach group $groups {
    set leaf [gated_buffer $gated_leaf_buffer $group gated_leaf]
    lappend leaves [$leaf findITerm A]
  }
  if {[llength $leaves] > $cts_cluster_size} {
    set middles {}
    foreach group [split_loads $leaves [expr {int(ceil(double([llength $leaves]) / $cts_cluster_size))}]] {
      lappend middles [[gated_buffer $gated_root_buffer $group gated_middle] findITerm A]
    }
    set leaves $middles
  }
  if {[llength $leaves] > 1} {
    set root [gated_buffer $gated_root_buffer $leaves gated_root]
    lassign [$gate getLocation] x y
    $root setLocation $x $y
    set leaves [list [$root findITerm A]]
  }
  foreach iterm $leaves {
    $iterm connect $gated_net
  }
  dict incr gated_counts [llength $loads]
}
puts "Gated subtrees: [dict size $gated_counts] load counts, $gated_index buffers"

# =============================================================================
# Register trees
# =============================================================================
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [lmap net [dict values $root_nets] {$net getName}] \
  -buf_list $clock_buffers \
  -root_buf $cts_root_buffer \
  -tree_buf $cts_tree_buffer \
  -sink_clustering_buffer $cts_leaf_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

set_propagated_clock [all_clocks]

# =============================================================================
# Clock pad buffers
# =============================================================================
# The tree builder puts its root buffer at the middle of the sinks, so the
# pad gets its own buffer in front of it, which starts the trunk.
set trunks [dict create]
dict for {clock pad} $root_pads {
  lassign [pad_site $pad] x y
  insert_buffer -net [[[$pad findITerm p2c] getNet] getName] -buffer_cell $clock_pad_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${clock}_pad_buffer -net_name ${clock}_trunk
  foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set trunks $clock [[[$iterm getInst] findITerm X] getNet]
    }
  }
}

# =============================================================================
# Line port clocks
# =============================================================================
# Each group of at most eight port registers along its pad edge gets one
# buffer. Buffers near the pad hang on the trunk. Those more than
# line_trunk_reach east of it, on the east edge and the east half of the
# north edge, hang on one repeater, because a single trunk net across the
# die reached them with a 1.8 ns slew.
set port_buffers {}
set port_buffer_index 0
foreach {name clock_pins} $port_groups {
  if {$name eq "egress"} {
    continue
  }
  set placed [lmap iterm $clock_pins {list $iterm {*}[[$iterm getInst] getLocation]}]
  set xs [lmap entry $placed {lindex $entry 1}]
  set ys [lmap entry $placed {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set placed [lsort -integer -index $axis $placed]
  set count [llength $placed]
  set groups [expr {int(ceil(double($count) / $cts_cluster_size))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / [llength $members]}]
    set net [odb::dbNet_create $block port_clock_$port_buffer_index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_clock_buffer] port_clock_buffer_$port_buffer_index]
    incr port_buffer_index
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach entry $members {
      [lindex $entry 0] connect $net
    }
    lappend port_buffers [list $buffer $x $y $name]
  }
}

foreach iterm [[dict get $trunks line_clk] getITerms] {
  if {[$iterm isOutputSignal]} {
    set trunk_buffer [$iterm getInst]
  }
}
lassign [$trunk_buffer getLocation] trunk_x trunk_y
set reach [expr {round($line_trunk_reach * $dbu)}]
set far_buffers {}
foreach entry $port_buffers {
  lassign $entry buffer x y name
  if {abs($x - $trunk_x) > $reach} {
    lappend far_buffers $entry
  } else {
    [$buffer findITerm A] connect [dict get $trunks line_clk]
  }
}
if {[llength $far_buffers]} {
  set x [expr {[tcl::mathop::+ {*}[lmap entry $far_buffers {lindex $entry 1}]] / [llength $far_buffers]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $far_buffers {lindex $entry 2}]] / [llength $far_buffers]}]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pad_buffer] line_clk_repeater]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block line_clk_far]
  $far_net setSigType CLOCK
  [$repeater findITerm A] connect [dict get $trunks line_clk]
  [$repeater findITerm X] connect $far_net
  foreach entry $far_buffers {
    [[lindex $entry 0] findITerm A] connect $far_net
  }
}
puts "Line port buffers: [llength $port_buffers], [llength $far_buffers] behind the repeater"

# =============================================================================
# Line clock balance
# =============================================================================
# Sign-off holds the line port registers within 0.5 ns of the mean over every
# line_clk register. The ingress registers hang on the trunk by their port
# buffers alone, and the fabric transmit buffer near the pad too, while the
# register tree puts four buffer levels and the gated registers a gate and
# two levels behind the trunk: on run trB's tree the ingress registers were
# 0.763 ns and the fabric transmit registers 0.621 ns ahead of the mean
# (placement estimates, slow corner), and the egress registers 0.516 ns.
# Stage 5_10 balanced them after the route until run tree2; the same three
# changes are made here, so that every later repair sees the balanced tree:
# - a tree level below the trunk's own loads whose parent net can take its
#   loads within the fanout limit is removed, in the register tree and in
#   the tree of the clock gates, which holds two thirds of the line
#   registers behind it (trial trC, register tree alone: mean 1.719 ns,
#   egress registers 0.493 ns ahead of it);
# - each ingress port buffer takes a delay cell ahead of it;
# - a fabric transmit port buffer on the trunk itself takes a small buffer
#   ahead of it (those behind the line repeater are late enough).
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The first level on the trunk stays: its loads are the port clocks' and
# the tree roots', and the trunk keeps the fanout limit (trial trC2, which
# also took the roots off, left the pad buffer with ten loads).
proc collapse_levels {net} {
  set removed 0
  set pending {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend pending {*}[input_loads [[$inst findITerm X] getNet]]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set inst [$iterm getInst]
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set input_net  [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads [input_loads $output_net]
    if {[llength [input_loads $input_net]] - 1 + [llength $loads] > $::cts_cluster_size} {
      lappend pending {*}$loads
      continue
    }
    foreach load $loads {
      $load disconnect
      $load connect $input_net
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend pending {*}$loads
    incr removed
  }
  return $removed
}
puts "Line clock tree levels removed: [collapse_levels [dict get $trunks line_clk]]"

proc clock_delay {buffer master name} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set net   [$input getNet]
  lassign [$buffer getLocation] x y
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set delay_net [odb::dbNet_create $block ${name}_net]
  $delay_net setSigType CLOCK
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  $input disconnect
  $input connect $delay_net
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delay_net
}
set delayed 0
foreach entry $port_buffers {
  lassign $entry buffer x y name
  set on_trunk [expr {[[$buffer findITerm A] getNet] eq [dict get $trunks line_clk]}]
  if {$name eq "ingress"} {
    set delay_name ingress_clock_delay_$delayed
    clock_delay $buffer $ingress_clock_delay $delay_name
  } elseif {$name eq "fabric_transmit" && $on_trunk} {
    set delay_name transmit_clock_delay_$delayed
    clock_delay $buffer $transmit_clock_delay $delay_name
  } else {
    continue
  }
  puts "Line port buffer [$buffer getName] ($name) behind $delay_name"
  incr delayed
}

# The egress registers hang on the trunk by two repeaters of their own, each
# at its half of the registers. A port clock buffer behind the line clock
# repeater put one buffer level more on their clock, 0.2 ns on placement
# estimates, which the egress output budget needs, and one repeater for all
# eleven would break the fanout limit.
set placed [lmap iterm [dict get $port_groups egress] {list $iterm {*}[[$iterm getInst] getLocation]}]
set xs [lmap entry $placed {lindex $entry 1}]
set ys [lmap entry $placed {lindex $entry 2}]
set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
set placed [lsort -integer -index $axis $placed]
set half [expr {[llength $placed] / 2}]
# Each repeater stands a little way back from its registers' centre toward
# the trunk buffer (egress_repeater_fraction of the way from the buffer):
# the trunk's wire to it, the longest on the die, shortens, and the pad
# buffer's load with it. On trial trC2's tree (placement estimates, slow
# corner) 0.9 of the way took the egress registers 0.026 ns earlier, the
# line mean 0.017 ns, with a register clock slew of 0.114 ns; 0.8 took
# 0.042 ns at 0.158 ns, and 0.5 was later again at 0.379 ns.
foreach {name net_name members} [list \
  line_clk_repeater_egress      line_clk_egress      [lrange $placed 0 [expr {$half - 1}]] \
  line_clk_repeater_egress_twin line_clk_egress_twin [lrange $placed $half end]] {
  set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / [llength $members]}]
  set x [expr {round($trunk_x + $egress_repeater_fraction * ($x - $trunk_x))}]
  set y [expr {round($trunk_y + $egress_repeater_fraction * ($y - $trunk_y))}]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pad_buffer] $name]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$repeater findITerm A] connect [dict get $trunks line_clk]
  [$repeater findITerm X] connect $net
  foreach entry $members {
    [lindex $entry 0] connect $net
  }
  puts "Egress registers: [llength $members] on $name"
}
estimate_parasitics -placement

# The trunk runs from the pad through its buffer to the first level of the
# tree and to the port clock buffers. Its rule is set ahead of the SRAM
# taps, so that their global route sees it.
# The tree builder's wire repeaters (wire*) on a root net, and the line
# clock's repeater, continue the trunk: each net up to the first level of
# tree, port or SRAM clock buffers carries the rule.
dict for {clock pad} $root_pads {
  set pending [list [[$pad findITerm p2c] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    assign_ndr -ndr clock_trunk -net [$net getName]
    puts "Trunk net of $clock: [$net getName]"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]
          && ![string match clkbuf_* [$inst getName]]
          && ![regexp {^(port|sram)_clock_buffer_|_clock_delay_} [$inst getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
}

# =============================================================================
# Far clock loads
# =============================================================================
# The tree builder leaves some registers far from the buffer that drives
# them: on run trB's tree, 20 clock pins had a slew over 150 ps on placement
# estimates at the slow corner (366 ps at most, from a buffer whose six
# registers lie 573 to 924 um away), and stages 5_10, 5_12 and 5_15 moved
# or twinned such buffers after the route until run tree2. The same two
# changes are made here, on every buffer that drives such a pin:
# - a buffer with no load within far_load_distance moves to the centre of
#   its loads, unless it is within far_load_move of it (as stage 5_10 did);
# - a buffer with near and far loads keeps the near ones, and a twin of it
#   beside the far ones takes those, driven from the same net while that net
#   has room under the fanout limit (as stages 5_12 and 5_15 did). The twin
#   takes the buffer's name with _twin, so that a port clock buffer's twin
#   ends the trunk as the buffer does (section 4.1).
# Sign-off's limit is 150 ps at the typical corner, about 195 ps at the slow
# one; the route adds to these estimates, so they are read at 150 ps.
proc load_distance {iterm x y} {
  lassign [$iterm getAvgXY] found ix iy
  return [expr {(abs($ix - $x) + abs($iy - $y)) / double([[ord::get_db_block] getDefUnits])}]
}

proc slow_clock_drivers {} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {$slew < $::clock_tree_slew} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      dict set drivers [$inst getName] $inst
    }
  }
  return $drivers
}

estimate_parasitics -placement
set far_moves 0
set far_twins 0
dict for {name inst} [slow_clock_drivers] {
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
    puts "Far clock loads: $name is no buffer, left as it is"
    continue
  }
  set input_net  [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  lassign [[$inst findITerm X] getAvgXY] found x y
  set near {}
  set far {}
  foreach load [input_loads $output_net] {
    if {[load_distance $load $x $y] > $far_load_distance} {
      lappend far $load
    } else {
      lappend near $load
    }
  }
  if {![llength $far]} {
    puts "Far clock loads: $name has all [llength $near] loads within $far_load_distance um, left as it is"
  } elseif {![llength $near]} {
    lassign [load_centre $far] centre_x centre_y
    if {abs($centre_x - $x) + abs($centre_y - $y) < $far_load_move * $dbu} {
      puts "Far clock loads: $name sits at the centre of its [llength $far] loads already, left as it is"
      continue
    }
    $inst setLocation $centre_x $centre_y
    puts [format "Far clock loads: %s moved %.0f um to its %d loads" $name \
      [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}] [llength $far]]
    incr far_moves
  } elseif {[llength [input_loads $input_net]] < $cts_cluster_size} {
    set twin [odb::dbInst_create $block [$inst getMaster] ${name}_twin]
    set twin_net [odb::dbNet_create $block ${name}_twin_net]
    $twin_net setSigType CLOCK
    lassign [load_centre $far] centre_x centre_y
    $twin setLocation $centre_x $centre_y
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect $input_net
    [$twin findITerm X] connect $twin_net
    foreach load $far {
      $load disconnect
      $load connect $twin_net
    }
    puts "Far clock loads: $name keeps [llength $near] loads, ${name}_twin takes [llength $far]"
    incr far_twins
  } else {
    puts "Far clock loads: $name has [llength $far] far loads and a full input net, left as it is"
  }
}
estimate_parasitics -placement
puts "Far clock loads: $far_moves buffers moved, $far_twins twins, [dict size [slow_clock_drivers]] drivers still at $clock_tree_slew ns or more"

# =============================================================================
# SRAM clock taps
# =============================================================================
# Each SRAM gets a buffer beside its clock pins, driven from the tree net
# whose arrival places the pins sram_advance ahead of the register mean at
# the slow corner.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + [arrival $pin]}]
    incr count
  }
  return [expr {$total / $count}]
}

set by_inst [dict create]
foreach {iterm net_name} $sram_clock_pins {
  dict lappend by_inst [$iterm getInst] $iterm
}

set sram_buffers {}
set tap_index 0
dict for {inst pins} $by_inst {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set net    [odb::dbNet_create $block sram_clock_$tap_index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$tap_index]
  incr tap_index
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend sram_buffers [list $buffer "[$inst getName]/[[[lindex $pins 0] getMTerm] getName]"]
}

# Taps are judged on a global route. A tap wire runs round or over the strip
# macros to the channel at the SRAM clock pins, which placement estimates
# do not see: release10's cell_assembly pins were 0.886 ns ahead on those
# estimates, 0.780 ns on a global route and 0.785 ns routed and extracted.
detailed_placement
set_routing_layers -signal $global_route_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing

proc reroute {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# Tree nets: every clock buffer output of the core tree
proc tree_taps {} {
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
    lappend taps [list [$output getNet] [arrival $pin] {*}[$inst getLocation]]
  }
  return $taps
}

proc advance {pin_name} {
  return [expr {[register_mean core_clk] - [arrival [get_pins $pin_name]]}]
}

# The pin arrival is predicted as the tap's arrival plus a local delay that
# grows with the wire to the SRAM, by about 0.15 ps per micron on a global
# route. After each try the local delay is corrected by what was measured,
# and a pin that never comes within a quarter of the window keeps its best
# tap. The register mean is taken again before each try, because a long tap
# wire on an early tree net delays the registers below that net.
set tolerance [expr {0.25 * ($sram_advance_max - $sram_advance_min)}]

proc choose_taps {entries} {
  set dbu [[ord::get_db_block] getDefUnits]
  foreach entry $entries {
    lassign $entry buffer pin_name
    lassign [$buffer getLocation] buffer_x buffer_y
    set input [$buffer findITerm A]
    set local_delay 0.25
    set tried {}
    set best_miss Inf
    if {[$input getNet] ne "NULL"} {
      set best_tap  [$input getNet]
      set best_miss [expr {abs([advance $pin_name] - $::sram_advance)}]
      set driver    [[$best_tap getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      set length    [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
      set local_delay [expr {[arrival [get_pins $pin_name]] - [arrival [get_pins [$driver getName]/X]] - 0.00015 * $length}]
      lappend tried $best_tap
    }
    for {set attempt 0} {$attempt < 4 && $best_miss > $::tolerance} {incr attempt} {
      set target [expr {[register_mean core_clk] - $::sram_advance}]
      set best ""
      set best_cost Inf
      foreach tap [tree_taps] {
        lassign $tap tap_net tap_arrival x y
        if {$tap_net in $tried} {
          continue
        }
        set length [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
        set predicted [expr {$tap_arrival + $local_delay + 0.00015 * $length}]
        set cost [expr {abs($predicted - $target) + 0.0002 * $length}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $tap
          set best_prediction $predicted
        }
      }
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [lindex $best 0]
      lappend tried [lindex $best 0]
      reroute
      set measured [arrival [get_pins $pin_name]]
      set ahead    [advance $pin_name]
      puts [format "  %s on %s: %.3f ns ahead" $pin_name [[lindex $best 0] getName] $ahead]
      if {abs($ahead - $::sram_advance) < $best_miss} {
        set best_miss [expr {abs($ahead - $::sram_advance)}]
        set best_tap  [lindex $best 0]
      }
      set local_delay [expr {$local_delay + $measured - $best_prediction}]
    }
    if {[$input getNet] ne $best_tap} {
      $input disconnect
      $input connect $best_tap
      reroute
    }
  }
}

# The buffer's size then moves the pins by some tens of picoseconds.
proc choose_sizes {entries} {
  set best_size [dict create]
  set best_miss [dict create]
  set mean [register_mean core_clk]
  foreach entry $entries {
    lassign $entry buffer pin_name
    dict set best_size $buffer [[$buffer getMaster] getName]
    dict set best_miss $buffer [expr {abs($mean - [arrival [get_pins $pin_name]] - $::sram_advance)}]
  }
  foreach size $::sram_clock_sizes {
    foreach entry $entries {
      [lindex $entry 0] swapMaster [[ord::get_db] findMaster $size]
    }
    reroute
    set mean [register_mean core_clk]
    foreach entry $entries {
      lassign $entry buffer pin_name
      set miss [expr {abs($mean - [arrival [get_pins $pin_name]] - $::sram_advance)}]
      if {$miss < [dict get $best_miss $buffer]} {
        dict set best_miss $buffer $miss
        dict set best_size $buffer $size
      }
    }
  }
  foreach entry $entries {
    set buffer [lindex $entry 0]
    $buffer swapMaster [[ord::get_db] findMaster [dict get $best_size $buffer]]
  }
  reroute
}

global_route -start_incremental
choose_taps  $sram_buffers
choose_sizes $sram_buffers
global_route -end_incremental

# A net routed again on its own can come out faster than in a route of the
# whole design (elastic_store_0 0.856 ns ahead after the incremental
# routes, 0.792 ns on a new route), so the pins are checked on a new route
# of the legalized design. Those still off get new taps, then any pin that
# a moved tap wire has pushed off, and every buffer is sized again.
proc check_route {} {
  detailed_placement
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
}

proc off_target {entries} {
  set off {}
  foreach entry $entries {
    if {abs([advance [lindex $entry 1]] - $::sram_advance) > $::tolerance} {
      lappend off $entry
    }
  }
  return $off
}

check_route
set missed [off_target $sram_buffers]
if {[llength $missed]} {
  global_route -start_incremental
  for {set round 0} {$round < 2 && [llength $missed]} {incr round} {
    choose_taps $missed
    set missed [off_target $sram_buffers]
  }
  choose_sizes $sram_buffers
  global_route -end_incremental
  check_route
}

foreach entry $sram_buffers {
  lassign $entry buffer pin_name
  puts [format "%s: %s on %s, %.3f ns ahead on the global route" $pin_name [[$buffer getMaster] getName] \
    [[[$buffer findITerm A] getNet] getName] [advance $pin_name]]
}
report_sram_clocks $reports/4_cts_sram_clocks_global_route.txt

# The route served the taps alone, and grt.tcl routes the placed design
# again, so neither its guides nor its congestion map are kept.
foreach net [$block getNets] {
  $net clearGuides
}
[$block getGCellGrid] resetCongestionMap
[$block getGCellGrid] resetGrid

# =============================================================================
# Legalization
# =============================================================================
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Repair after the tree
# =============================================================================
# The constraints are read again with the tree built, so that port budgets
# count from the real clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {test_mode scan_enable}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup is repaired with the test pins at their functional values. Hold is
# repaired with them free, so that the shift paths are covered too.
set_case_analysis 0 [get_ports {test_mode scan_enable}]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {test_mode scan_enable}]
repair_timing -hold -hold_margin $hold_margin -repair_tns 100

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $results/4_cts.odb

set_case_analysis 0 [get_ports {test_mode scan_enable}]
report_clock_skew > $reports/4_cts_skew.txt
report_port_registers $reports/4_cts_port_registers.txt
report_sram_clocks $reports/4_cts_sram_clocks.txt
report_timing_summary $reports/4_cts_timing.txt "Clock trees built, placement parasitics, slow and fast corners"
report_design_area
