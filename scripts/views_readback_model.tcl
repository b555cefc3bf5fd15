# -----------------------------------------------------------------------------
# views_readback_model.tcl : timing model against the netlist's port timing
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views_settings.tcl]
source [file join [file dirname [info script]] own_checks.tcl]

set corner $::env(VIEWS_CORNER)
set late   [expr {[info exists ::env(VIEWS_LIB)] ? $::env(VIEWS_LIB) : [view_file lib $corner]}]
set early  [view_file lib ${corner}_early]
set ports  $::env(VIEWS_PORTS)
set board  [file join $::env(VIEWS_WORK) board_$corner.v]

# The model's arcs are the netlist's own path delays to 0.01 ps, counted
# from the pad pins, and the SDC's board driver sees the pad pins'
# capacitance in both, so every port must agree to rounding.
set tolerance 0.002

foreach {name path} [list "late model" $late "early model" $early "netlist port slacks" $ports] {
  require_file $name $path
}

# =============================================================================
# Board with the chip
# =============================================================================
read_liberty [lindex [corner_libraries $corner] 0]
read_liberty -max $late
read_liberty -min $early

set cell [lindex [get_lib_cells */$views_design] 0]
set names {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set name [$port name]
  set direction [sta::liberty_port_direction $port]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [[$members next] name] -> bit
      lappend bits $bit
    }
    $members finish
    lappend declarations "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
  } else {
    lappend declarations "  $direction $name;"
  }
  lappend names $name
  lappend connections "    .$name\($name\)"
}
$iterator finish

set out [open $board w]
puts $out "module board ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  $views_design u_chip (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out

read_verilog $board
link_design board
read_sdc [view_file sdc func]

# The model's arcs already hold the chip's own derates, which the SDC
# would apply a second time.
set_timing_derate -early 1.0 -cell_delay [get_cells u_chip]
set_timing_derate -late  1.0 -cell_delay [get_cells u_chip]

# =============================================================================
# Port slacks
# =============================================================================
set netlist [dict create]
set file [open $ports]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)\t(setup|hold)\t(-?[0-9.]+)$} $line -> port role slack]} {
    puts "FAIL unparsed line of $ports: $line"
    exit 1
  }
  dict set netlist $port $role $slack
}
close $file
set model [port_slacks]

# Every port check of the netlist is compared. Each interface is shown by
# its port of least setup slack.
set missing {}
set apart {}
dict for {port roles} $netlist {
  dict for {role slack} $roles {
    if {![dict exists $model $port $role]} {
      lappend missing "$port $role"
    } elseif {abs([dict get $model $port $role] - $slack) > $tolerance} {
      lappend apart [format "%s %s %+.1f ps" $port $role [expr {1000 * ([dict get $model $port $role] - $slack)}]]
    }
  }
}
check {![llength $missing] && [dict size $model] == [dict size $netlist]} \
  "model times [dict size $model] ports, the netlist [dict size $netlist][expr {[llength $missing] ? ", missing [join [lrange $missing 0 4] {, }]" : ""}]"
check {![llength $apart]} "[llength $apart] port checks apart by more than [expr {round(1000 * $tolerance)}] ps at $corner[expr {[llength $apart] ? ": [join [lrange $apart 0 4] {, }]" : ""}]"

foreach {interface pattern} $views_interfaces {
  set critical ""
  dict for {port roles} $netlist {
    if {[string match $pattern $port] && [dict exists $roles setup]
        && ($critical eq "" || [dict get $roles setup] < [dict get $netlist $critical setup])} {
      set critical $port
    }
  }
  if {$critical eq ""} {
    check 0 "$interface has a port with a setup check"
    continue
  }
  foreach role {setup hold} {
    set slack [dict get $netlist $critical $role]
    if {![dict exists $model $critical $role]} {
      check 0 "$interface $critical $role has no arc in the model at $corner"
      continue
    }
    set found [dict get $model $critical $role]
    check {abs($found - $slack) <= $tolerance} [format "%-15s %-19s %-5s netlist %+.4f ns, model %+.4f ns, %.1f ps apart at %s" \
      $interface $critical $role $slack $found [expr {1000 * abs($found - $slack)}] $corner]
  }
}

verdict "timing model read-back"
