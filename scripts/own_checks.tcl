# -----------------------------------------------------------------------------
# own_checks.tcl : shared procedures of the layout checks
# -----------------------------------------------------------------------------
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir settings.tcl]

set failures {}

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    lappend failures $message
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# A missing input stops the check with a failure, never with a pass.
proc require_file {name path} {
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL $name not readable ($path)"
    exit 1
  }
}

proc verdict {name} {
  global failures
  if {[llength $failures]} {
    puts "[string toupper $name] FAILED: [llength $failures] targets missed"
    exit 1
  }
  puts "[string toupper $name] PASSED"
}

# =============================================================================
# Utilization
# =============================================================================
# Standard cells (no fill, decap or tap) and macros over the core less the
# process monitor keep-out
proc core_utilization {block} {
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set free_area [expr {[um [$core dx]] * [um [$core dy]] - $::keep_out_size * $::keep_out_size}]
  return [list $cell_area $macro_area $free_area [expr {($cell_area + $macro_area) / $free_area}]]
}

# =============================================================================
# Slow corner with extracted wires
# =============================================================================
# One corner is loaded, so that no clock latency mixes corners.
proc read_slow_corner {database} {
  read_db $database
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_sdc [file join $::flow_dir .. constraints func vtsar_chip.sdc]
  set_propagated_clock [all_clocks]
}

# The sign-off run's SPEF is read when it exists. Otherwise OpenRCX extracts
# the database with the platform's rules, and its SPEF is kept for the next
# check on the same database.
proc read_parasitics {database spef own_spef} {
  if {$spef ne "" && [file readable $spef]} {
    puts "Parasitics: sign-off SPEF $spef"
  } elseif {[file readable $own_spef] && [file mtime $own_spef] >= [file mtime $database]} {
    puts "Parasitics: no sign-off SPEF, OpenRCX extraction of this database in $own_spef"
    set spef $own_spef
  } else {
    puts "Parasitics: no sign-off SPEF, extracting with OpenRCX into $own_spef"
    file mkdir [file dirname $own_spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $own_spef
    set spef $own_spef
  }
  read_spef $spef
}

# =============================================================================
# Current limits
# =============================================================================
# DCCURRENTDENSITY AVERAGE of each layer in the technology LEF: mA per um
# of width on routing layers, mA per cut on cut layers
proc current_limits {lef} {
  set limits [dict create]
  set layer ""
  set file [open $lef]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set limits $layer $value
    }
  }
  close $file
  return $limits
}
