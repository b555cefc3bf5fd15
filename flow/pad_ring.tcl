# -----------------------------------------------------------------------------
# pad_ring.tcl : pads, corners, fillers and bond pads
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)

read_db $results/2_1_floorplan.odb
set block [ord::get_db_block]

# Each port is found through its net to the pad that drives or receives it.
proc pad_instances {order} {
  set block [ord::get_db_block]
  set names {}
  foreach entry $order {
    set port [$block findBTerm $entry]
    if {$port eq "NULL"} {
      lappend names $entry
      continue
    }
    set pad ""
    foreach iterm [[$port getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set pad [[$iterm getInst] getName]
      }
    }
    if {$pad eq ""} {
      utl::error FLW 1 "No pad cell on port $entry"
    }
    lappend names $pad
  }
  return $names
}

# =============================================================================
# Pad supplies
# =============================================================================
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# =============================================================================
# Pad rows
# =============================================================================
make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth

make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset [expr {$bond_pad_size + $seal_ring_offset}]

# =============================================================================
# Pads
# =============================================================================
place_pads -row IO_WEST  [pad_instances $pads_west]
place_pads -row IO_EAST  [pad_instances $pads_east]
place_pads -row IO_NORTH [pad_instances $pads_north]
place_pads -row IO_SOUTH [pad_instances $pads_south]

place_corners sg13g2_Corner

# Fillers close every gap, which also keeps supply pads from abutting.
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

# =============================================================================
# Bond pads
# =============================================================================
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bond_pad_size}]]

remove_io_rows

write_db $results/2_2_pad_ring.odb
