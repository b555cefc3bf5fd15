# -----------------------------------------------------------------------------
# check_clock_targets.tcl : clock arrival targets on the final database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] own_checks.tcl]

set database $::env(CHECK_DB)
require_file "final database" $database
read_slow_corner $database
set own_spef [file join $::env(CHECK_WORK) [file rootname [file tail $database]].spef]
read_parasitics $database [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}] $own_spef

set sram_advance_range [list $sram_advance_min $sram_advance_max]

# Arrivals count from the clock's edge at its port, as the port budgets do,
# so they include the board driver ahead of the pad.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc is_sram {pin} {
  return [string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]
}

# =============================================================================
# Clock pins
# =============================================================================
set leaves    [dict create]
set sram_pins {}
foreach clock {core_clk line_clk fabric_clk} {
  dict set leaves $clock {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[is_sram $pin]} {
      lappend sram_pins $pin
    } else {
      dict lappend leaves $clock $pin
    }
  }
}

set egress_pins {}
foreach pin [get_fanin -to [get_ports egress_*] -flat -startpoints_only] {
  if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects $cell] {
    if {[get_property $clock_pin lib_pin_name] eq "CLK"} {
      lappend egress_pins $clock_pin
    }
  }
}
set egress_pins [lsort -unique $egress_pins]

# A test case may shift clock arrivals here.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# =============================================================================
# Insertion delay and skew
# =============================================================================
# Reported for each clock's register leaves; the specification sets no
# bound on them apart from the SRAM clock advance below.
set core_mean 0.0
dict for {clock pins} $leaves {
  if {![llength $pins]} {
    check 0 "$clock has register leaves"
    continue
  }
  set arrivals [lmap pin $pins {arrival $pin}]
  set minimum  [tcl::mathfunc::min {*}$arrivals]
  set maximum  [tcl::mathfunc::max {*}$arrivals]
  set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$clock eq "core_clk"} {
    set core_mean $mean
  }
  puts [format "%-10s %5d register leaves, insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns" \
    $clock [llength $pins] $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

# =============================================================================
# SRAM clock advance
# =============================================================================
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    incr sram_count
  }
}
set clocked [lsort -unique [lmap pin $sram_pins {get_full_name [get_cells -of_objects $pin]}]]
check {[llength $clocked] == $sram_count} "[llength $clocked] of $sram_count SRAMs clocked by core_clk"

lassign $sram_advance_range advance_min advance_max
foreach pin $sram_pins {
  set advance [expr {$core_mean - [arrival $pin]}]
  check {$advance >= $advance_min && $advance <= $advance_max} \
    [format "%s %.3f ns ahead of the core_clk register mean (%.1f to %.1f)" [get_full_name $pin] $advance $advance_min $advance_max]
}

# =============================================================================
# Egress registers
# =============================================================================
# The latest clock arrival is a figure only, because sign-off times the
# egress output budget itself at every corner.
check {[llength $egress_pins] > 0} "[llength $egress_pins] egress output registers found"
set latest ""
foreach pin $egress_pins {
  if {$latest eq "" || [arrival $pin] > [arrival $latest]} {
    set latest $pin
  }
}
if {$latest ne ""} {
  puts [format "egress registers: latest %.3f ns after the line_clk pin at %s (reported, no target)" \
    [arrival $latest] [get_full_name $latest]]
}

verdict "clock target check"
