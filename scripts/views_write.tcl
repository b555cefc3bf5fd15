# -----------------------------------------------------------------------------
# views_write.tcl : abstract, netlists and parasitics of the final database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views_settings.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# =============================================================================
# Abstract
# =============================================================================
write_abstract_lef [view_file lef]

# =============================================================================
# Netlists
# =============================================================================
# The timing netlist leaves out the cells without a signal pin (core and pad
# fillers, corners). Bond pads stay, since the SPEF names their pins on the
# port nets, and a timer without their view takes them as black boxes. The
# LVS netlist keeps every cell and the supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap pin [$master getMTerms] {
      if {[$pin getSigType] in {POWER GROUND}} continue
      set pin
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [view_file v]
write_verilog -include_pwr_gnd [view_file v lvs]

# =============================================================================
# Parasitics
# =============================================================================
# One extraction as the sign-off makes it, its capacitance scaled for the
# slow and fast corners
read_corner_libraries
set spef_base [file join $::env(VIEWS_OUT) rc]
extract_corners $spef_base
foreach corner [corner_names] {
  set rc [corner_field $corner rc]
  set source [expr {$rc eq "typ" ? "$spef_base.spef" : "$spef_base.$rc.spef"}]
  file rename -force $source [view_file spef $corner]
}
