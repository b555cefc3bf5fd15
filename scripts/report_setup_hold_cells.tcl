# -----------------------------------------------------------------------------
# report_setup_hold_cells.tcl : hold cells on the worst setup paths
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] own_checks.tcl]

set corner   $::env(REPORT_CORNER)
set database $::env(REPORT_DB)
set spef     $::env(REPORT_SPEF)
set sdc      $::env(FLOW_SDC)
set table    $::env(REPORT_TABLE)
set cells    $::env(REPORT_CELLS)
if {$corner ni {slow fast}} {
  puts "FAIL corner $corner is neither slow nor fast"
  exit 1
}
require_file "database" $database
require_file "$corner SPEF" $spef
require_file "functional SDC" $sdc

# Hold repair puts in sg13g2_dlygate cells and the buffers that
# repair_timing names hold<n>, some of them later resized to sg13g2_buf_16.
proc is_hold_cell {cell} {
  return [expr {[string match sg13g2_dlygate* [get_property $cell ref_name]]
                || [regexp {(^|/)hold[0-9]+$} [get_full_name $cell]]}]
}

# Hold cells of a path, each with its cell delay
proc hold_cells {path} {
  set found {}
  set previous 0.0
  foreach point [get_property $path points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      if {[is_hold_cell $cell]} {
        lappend found [get_full_name $cell] [expr {$arrival - $previous}]
      }
    }
    set previous $arrival
  }
  return $found
}

# =============================================================================
# Design
# =============================================================================
read_db $database
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# The sign-off SPEF declares "|" as its divider and names the tree buffers
# under gated clocks with plain slashes, where the database escapes them.
# Read with the timer's "/", both forms meet. With "|", those clock nets
# lose their parasitics (core_clk setup -0.75 ns for +0.05 ns on
# release-1.0).
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "FAIL no parasitic annotation report for $spef"
  exit 1
}
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    incr nets
  }
}
# Ports, pad pins and unloaded outputs keep no parasitics, 120 drivers on
# release-1.0 for 50,392 signal nets.
set limit [expr {int(0.01 * $nets)}]
if {$unannotated > $limit} {
  puts "FAIL $unannotated drivers without parasitics from $spef (at most $limit, 1% of $nets signal nets)"
  exit 1
}
puts "Parasitics: $spef, $unannotated drivers without (at most $limit)"

# =============================================================================
# Worst setup paths
# =============================================================================
if {$corner eq "slow"} {
  set path_count 100
  set rows      {}
  set endpoints [dict create]
  set found     [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $endpoints $endpoint]} {
      continue
    }
    dict set endpoints $endpoint 1
    set names {}
    set delay 0.0
    foreach {name cell_delay} [hold_cells $path] {
      lappend names $name
      set delay [expr {$delay + $cell_delay}]
      if {![dict exists $found $name]} {
        dict set found $name [list [get_property [get_cells $name] ref_name] [expr {[llength $rows] + 1}] $cell_delay]
      }
    }
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $endpoint $names $delay]
    if {[llength $rows] == $path_count} {
      break
    }
  }
  if {![llength $rows]} {
    puts "FAIL no setup path found"
    exit 1
  }

  set out [open $table w]
  puts $out "Worst [llength $rows] setup paths, one per endpoint: func mode (test_mode and scan_enable at 0), slow corner, [file tail $spef]"
  puts $out "Database: $database"
  puts $out "Hold cells: sg13g2_dlygate* and hold<n> buffers on the data path"
  puts $out "Delay: input to output of those cells, with the 5% late derate"
  puts $out ""
  puts $out [format "%4s %10s %5s %10s  %-56s %-60s %s" Rank "Slack (ns)" Cells "Delay (ns)" Startpoint Endpoint "Hold cells"]
  set with_cells  0
  set cell_count  0
  set total_delay 0.0
  set rank 0
  foreach row $rows {
    lassign $row slack startpoint endpoint names delay
    incr rank
    if {[llength $names]} {
      incr with_cells
      incr cell_count [llength $names]
      set total_delay [expr {$total_delay + $delay}]
    }
    puts $out [format "%4d %10.4f %5d %10.4f  %-56s %-60s %s" $rank $slack [llength $names] $delay \
      $startpoint $endpoint [join $names " "]]
  }
  set summary [list \
    [format "Setup paths             %6d   slack %.4f to %.4f ns" [llength $rows] [lindex $rows 0 0] [lindex $rows end 0]] \
    [format "Paths with hold cells   %6d" $with_cells] \
    [format "Hold cells on them      %6d   %d distinct" $cell_count [dict size $found]] \
    [format "Hold delay on them      %6.3f   ns" $total_delay]]
  puts $out ""
  puts $out [join $summary "\n"]
  close $out

  set list [open $cells w]
  dict for {name figures} $found {
    puts $list "$name [join $figures " "]"
  }
  close $list
  puts [join $summary "\n"]
  puts [format "Worst setup path        %.4f ns from %s to %s" [lindex $rows 0 0] [lindex $rows 0 1] [lindex $rows 0 2]]
  exit 0
}

# =============================================================================
# Short paths through the hold cells
# =============================================================================
set worst [find_timing_paths -path_delay min -sort_by_slack]
if {![llength $worst]} {
  puts "FAIL no hold path found"
  exit 1
}
set worst [lindex $worst 0]
puts [format "Worst hold path         %.4f ns from %s to %s" [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

require_file "setup table of the slow corner" $table
require_file "hold cell list of the slow corner" $cells
set list [open $cells]
set found [lsearch -all -inline -not [split [read $list] "\n"] {}]
close $list

# The fast delay is the cell's own on its hold path, with the 5% early
# derate. The slack less that delay is only an estimate of the path without
# the cell, since it leaves out the change of load on the cell's driver.
set out [open $table a]
puts $out ""
puts $out "Worst hold path through each hold cell: func mode, fast corner, [file tail $spef]"
puts $out "Rank: the first setup path above that holds the cell"
puts $out "Slow, Fast: cell delay on that setup path and on the hold path"
puts $out "Less cell: hold slack less the fast delay, an estimate of the path without the cell"
puts $out ""
puts $out [format "%-38s %-20s %4s %10s %10s %10s %10s  %-56s %s" "Hold cell" Master Rank "Slow (ns)" "Fast (ns)" \
  "Slack (ns)" "Less cell" Startpoint Endpoint]
set served 0
foreach line $found {
  lassign $line name master rank slow_delay
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set hold [find_timing_paths -path_delay min -through $output -sort_by_slack]
  if {![llength $hold]} {
    puts $out [format "%-38s %-20s %4d %10.4f %10s %10s %10s  %s" $name $master $rank $slow_delay - - - "no timed hold path"]
    continue
  }
  set hold [lindex $hold 0]
  set fast_delay [dict get [hold_cells $hold] $name]
  set slack      [get_property $hold slack]
  incr served
  puts $out [format "%-38s %-20s %4d %10.4f %10.4f %10.4f %10.4f  %-56s %s" $name $master $rank $slow_delay $fast_delay \
    $slack [expr {$slack - $fast_delay}] [get_full_name [get_property $hold startpoint]] [get_full_name [get_property $hold endpoint]]]
}
close $out
puts "Hold cells with a timed hold path at the fast corner: $served of [llength $found]"
