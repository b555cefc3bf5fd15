# -----------------------------------------------------------------------------
# views_settings.tcl : corners and libraries of the hand-off views
# -----------------------------------------------------------------------------
set views_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views_kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views_macros   {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# =============================================================================
# Corners
# =============================================================================
# The sign-off corners, with the Liberty suffix of the standard cells, pads
# and SRAMs, and the extraction corner of flow/settings.tcl that gives each
# its SPEF
set views_corners {
  slow_1p08V_125C  slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C  slow
  typ_1p20V_25C    typ_1p20V_25C    typ_1p2V_3p3V_25C     typ_1p20V_25C    typ
  fast_1p32V_m40C  fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C  fast
}

proc corner_names {} {
  return [lmap {name cells pads srams rc} $::views_corners {set name}]
}

proc corner_field {corner field} {
  foreach {name cells pads srams rc} $::views_corners {
    if {$name eq $corner} {
      return [set $field]
    }
  }
  error "unknown corner $corner"
}

proc corner_libraries {corner} {
  set libs [list \
    $::views_platform/lib/sg13g2_stdcell_[corner_field $corner cells].lib \
    $::views_kit/sg13g2_io/lib/sg13g2_io_[corner_field $corner pads].lib]
  foreach macro $::views_macros {
    lappend libs $::views_kit/sg13g2_sram/lib/${macro}_[corner_field $corner srams].lib
  }
  return $libs
}

# =============================================================================
# Views
# =============================================================================
set views_design vtsar_chip

proc view_file {kind {qualifier ""}} {
  set name $::views_design
  if {$qualifier ne ""} {
    append name _$qualifier
  }
  return [file join $::env(VIEWS_OUT) $name.$kind]
}

# A SPEF names its own hierarchy divider, which need not be the timer's, so
# it is read under that divider and the timer's is set back after.
proc read_view_spef {spef args} {
  set file [open $spef]
  set divider ""
  while {[gets $file line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $file
  if {$divider eq ""} {
    error "$spef has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

proc lef_size {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    error "$lef has no SIZE line"
  }
  return [list $width $height]
}

# =============================================================================
# Port timing
# =============================================================================
# Interfaces by port name, for the read-back of the timing model
set views_interfaces {
  "line ingress"    ingress_*
  "line egress"     egress_*
  "fabric transmit" fabric_tx_*
  "fabric receive"  fabric_rx_*
  "test and BIST"   bist_*
}

# Worst setup and hold slack in ns of each port, over its register checks
# and output delays. Paths under a max delay are left out.
proc port_slacks {} {
  set slacks [dict create]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    foreach {side role} {max setup min hold} {
      set ends [expr {$direction eq "input"
        ? [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        : [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]}]
      foreach end $ends {
        if {$direction eq "input" && !([$end is_check] && [$end check_role] eq $role)} {
          continue
        }
        if {$direction eq "output" && ![$end is_output_delay]} {
          continue
        }
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $slacks $name $role] || $slack < [dict get $slacks $name $role]} {
          dict set slacks $name $role $slack
        }
      }
    }
  }
  return $slacks
}
