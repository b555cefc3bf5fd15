# -----------------------------------------------------------------------------
# clock_targets_shifted.tcl : two SRAM clocks made late
# -----------------------------------------------------------------------------
# Sourced by check_clock_targets.tcl. The first two SRAMs whose clock pin is
# inside the advance window get 1.5 ns on the wire into that pin, which puts
# the pin behind the core_clk register mean.
set core_arrivals [lmap pin [dict get $leaves core_clk] {arrival $pin}]
set core_mean [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]

set shifted {}
set shifted_srams {}
foreach pin $sram_pins {
  set sram [get_full_name [get_cells -of_objects $pin]]
  set advance [expr {$core_mean - [arrival $pin]}]
  if {$sram ni $shifted_srams && $advance >= $sram_advance_min && $advance <= $sram_advance_max} {
    lappend shifted $pin
    lappend shifted_srams $sram
  }
  if {[llength $shifted] == 2} {
    break
  }
}

foreach pin $shifted {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -net -from $driver -to $pin 1.5
  puts "Case: [get_full_name $pin] 1.5 ns after [get_full_name $driver]"
}
