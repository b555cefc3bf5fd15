# -----------------------------------------------------------------------------
# clock_targets_shifted.tcl : one egress and one SRAM clock made late
# -----------------------------------------------------------------------------
# Sourced by check_clock_targets.tcl. The wire into the first egress
# register's clock pin and into the first SRAM clock pin is annotated with
# 1.5 ns, which puts the register past 1.1 ns and the SRAM behind its window.
foreach pin [list [lindex $egress_pins 0] [lindex $sram_pins 0]] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -net -from $driver -to $pin 1.5
  puts "Case: [get_full_name $pin] 1.5 ns after [get_full_name $driver]"
}
