# -----------------------------------------------------------------------------
# power.tcl : core ring, straps, SRAM grid and followpins
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set results $::env(FLOW_RESULTS)

read_db $results/2_3_macros.odb

# =============================================================================
# Supply nets
# =============================================================================
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================
define_pdn_grid -name core_grid -voltage_domains CORE

# The ring takes the supply from the pads at their own positions. Its VDD and
# VSS lines are 10 um wide and 5 um apart: beside a TopMetal2 line wider than
# 5 um over a parallel run of more than 50 um the kit's spacing is 5 um (rule
# TM2.bR), and the north and south sides of the ring are such runs. TopMetal1
# has the same spacing, so that the lines of both layers meet at the corners.
add_pdn_ring -grid core_grid \
  -layers {TopMetal1 TopMetal2} \
  -widths 10.0 \
  -spacings 5.0 \
  -core_offsets 4.5 \
  -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 3.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# =============================================================================
# SRAM grid
# =============================================================================
# SRAM supply pins run upright on Metal4 (VDD! in the 47 um next to the pin
# edge, VDDARRAY! and VSS! above it). Metal5 straps at a 20 um pitch reach
# both bands and carry them up to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -pitch 20.0 -offset 5.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

write_db $results/2_4_power.odb
