# -----------------------------------------------------------------------------
# views_readback_lvs.tcl : LVS netlist against the final database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views_settings.tcl]
source [file join [file dirname [info script]] own_checks.tcl]

set netlist [expr {[info exists ::env(VIEWS_LVS)] ? $::env(VIEWS_LVS) : [view_file v lvs]}]
require_file "LVS netlist" $netlist
require_file "final database" $::env(VIEWS_DB)

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# The writer drops the backslashes that escape a bracket or divider inside a
# database name, so names are compared in that form.
proc verilog_name {name} {
  return [string map {\\ {}} $name]
}

# An escaped name ends in a space, and a bit of a bus net follows it.
proc identifier {text} {
  if {[string index $text 0] ne "\\"} {
    return $text
  }
  if {[regexp {^\\(\S+) (\[[0-9]+\])?$} $text -> name bit]} {
    return $name$bit
  }
  return $text
}

proc examples {wrong} {
  if {![llength $wrong]} {
    return ""
  }
  return ", [llength $wrong] wrong: [join [lrange $wrong 0 4] {; }]"
}

# =============================================================================
# Netlist
# =============================================================================
# The parser takes only the forms that write_verilog gives a flat design,
# and any other line stops the read-back, since a line passed over could
# hold a cell or a connection.
proc unparsed {number line} {
  puts "FAIL unparsed line $number of $::netlist: $line"
  exit 1
}

proc connect {pin net} {
  global instance pins used wrong_pins
  set key "$instance $pin"
  if {[info exists pins($key)]} {
    lappend wrong_pins "$instance $pin connected twice"
  }
  set pins($key) $net
  if {$net ne ""} {
    set used($net) 1
  }
}

# Bits of a bus pin in the order of a concatenation, highest first, as the
# kit's models declare them ([8:0])
proc bus_bits {master bus} {
  global bits
  if {![info exists bits($master)]} {
    set bits($master) [dict create]
    set cell [[ord::get_db] findMaster $master]
    if {$cell ne "NULL"} {
      foreach mterm [$cell getMTerms] {
        if {[regexp {^(.+)\[([0-9]+)\]$} [$mterm getName] -> name index]} {
          dict lappend bits($master) $name $index
        }
      }
    }
  }
  if {![dict exists $bits($master) $bus]} {
    return {}
  }
  return [lsort -integer -decreasing [dict get $bits($master) $bus]]
}

proc close_bus {} {
  global instance master bus members wrong_pins
  set indices [bus_bits $master $bus]
  if {[llength $indices] != [llength $members]} {
    lappend wrong_pins "$instance $bus has [llength $members] bits, $master [llength $indices]"
    return
  }
  foreach index $indices net $members {
    connect "$bus\[$index\]" $net
  }
}

set id  {(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)}
set ref {(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)(?:\[[0-9]+\])?}
foreach {form text} {
  module      {^module (@ID@) \((@ID@)(,|\);)$}
  header      {^    (@ID@)(,|\);)$}
  declaration {^ (input|output|inout|wire)(?: \[([0-9]+):([0-9]+)\])? (@ID@);$}
  instance    {^ (@ID@) (@ID@) \((.*)$}
  pin         {^    \.(@ID@)\((.*)$}
  first_pin   {^\.(@ID@)\((.*)$}
  scalar      {^(@REF@)?\)(,|\);)$}
  bus         {^\{(@REF@)(,|\}\)(,|\);))$}
  member      {^    (@REF@)(,|\}\)(,|\);))$}
} {
  set pattern($form) [string map [list @ID@ $id @REF@ $ref] $text]
}

set modules      {}
set header_ports {}
set wrong_ports  {}
set wrong_cells  {}
set wrong_pins   {}
set wrong_nets   {}
set state  top
set number 0
set file [open $netlist]
while {[gets $file line] >= 0} {
  incr number

  # Pins of the open instance
  if {$state eq "pins"} {
    if {![regexp $pattern(pin) $line -> pin rest]} {
      unparsed $number $line
    }
    set pin [identifier $pin]
  } elseif {$state eq "members"} {
    if {![regexp $pattern(member) $line -> net end]} {
      unparsed $number $line
    }
    lappend members [identifier $net]
    if {$end ne ","} {
      close_bus
      set state [expr {$end eq "\})," ? "pins" : "body"}]
    }
    continue
  } elseif {$state eq "header"} {
    if {![regexp $pattern(header) $line -> name end]} {
      unparsed $number $line
    }
    lappend header_ports [identifier $name]
    if {$end eq ");"} {
      set state body
    }
    continue
  } elseif {$line eq ""} {
    continue
  } elseif {$state eq "top"} {
    if {![regexp $pattern(module) $line -> name first end]} {
      unparsed $number $line
    }
    lappend modules [identifier $name]
    set header_ports [list [identifier $first]]
    set state [expr {$end eq ");" ? "body" : "header"}]
    continue
  } elseif {$line eq "endmodule"} {
    set state top
    continue
  } elseif {[regexp $pattern(declaration) $line -> kind msb lsb name]} {
    set name [identifier $name]
    set names [list $name]
    if {$msb ne ""} {
      set names {}
      for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
        lappend names "$name\[$index\]"
      }
    }
    foreach net $names {
      if {[info exists declared($net)]} {
        lappend wrong_nets "$net declared twice"
      }
      set declared($net) $kind
      if {$kind ne "wire"} {
        set direction($net) $kind
      }
    }
    if {$kind ne "wire"} {
      set port_kind($name) $kind
    }
    continue
  } elseif {[regexp $pattern(instance) $line -> master instance rest]} {
    set master   [identifier $master]
    set instance [identifier $instance]
    if {[info exists cells($instance)]} {
      lappend wrong_cells "$instance twice in the netlist"
    }
    set cells($instance) $master
    if {$rest eq ");"} {
      continue
    }
    if {![regexp $pattern(first_pin) $rest -> pin rest]} {
      unparsed $number $line
    }
    set pin [identifier $pin]
  } else {
    unparsed $number $line
  }

  # Connection of one pin
  if {[regexp $pattern(scalar) $rest -> net end]} {
    connect $pin [identifier $net]
    set state [expr {$end eq "," ? "pins" : "body"}]
  } elseif {[regexp $pattern(bus) $rest -> net end]} {
    set bus     $pin
    set members [list [identifier $net]]
    if {$end eq ","} {
      set state members
    } else {
      close_bus
      set state [expr {$end eq "\})," ? "pins" : "body"}]
    }
  } else {
    unparsed $number $line
  }
}
close $file
if {$state ne "top"} {
  puts "FAIL $netlist ends inside a module (line $number)"
  exit 1
}

# =============================================================================
# Module and ports
# =============================================================================
check {$modules eq [list $views_design]} "one module $views_design ([llength $modules]: [join [lrange $modules 0 4] {, }])"

foreach name $header_ports {
  if {![info exists port_kind($name)]} {
    lappend wrong_ports "$name in the port list without a direction"
  }
}
foreach name [array names port_kind] {
  if {$name ni $header_ports} {
    lappend wrong_ports "$name declared $port_kind($name) but not in the port list"
  }
}

# Supply ports are written inout, whatever their direction in the database.
# A port's net must carry the port's name, since the netlist has no assign.
set supply_ports 0
foreach port [$block getBTerms] {
  set name [verilog_name [$port getName]]
  set expected [string tolower [$port getIoType]]
  if {[$port getSigType] in {POWER GROUND}} {
    set expected inout
    incr supply_ports
  }
  set database_port($name) 1
  if {![info exists direction($name)]} {
    lappend wrong_ports "$name missing"
  } elseif {$direction($name) ne $expected} {
    lappend wrong_ports "$name $direction($name), database $expected"
  }
  set net [$port getNet]
  if {$net eq "NULL" || [verilog_name [$net getName]] ne $name} {
    lappend wrong_ports "$name on net [expr {$net eq "NULL" ? "none" : [$net getName]}] in the database"
  }
}
foreach name [array names direction] {
  if {![info exists database_port($name)]} {
    lappend wrong_ports "$name is no port of the database"
  }
}
check {![llength $wrong_ports]} "[array size direction] port bits for [array size database_port] database ports\
  ($supply_ports supply ports inout)[examples $wrong_ports]"

# =============================================================================
# Instances, pins and supply pins
# =============================================================================
# One walk over the database. Each connection of the netlist is removed when
# its pin is met, so what is left belongs to no pin of the database.
set database_count [dict create]
set supply_count   [dict create]
set signal_pins    0
set open_pins      0
set wrong_supply   {}
foreach inst [$block getInsts] {
  set name   [verilog_name [$inst getName]]
  set master [$inst getMaster]
  dict incr database_count [$master getType]
  if {[info exists database_cell($name)]} {
    lappend wrong_cells "$name twice in the database"
  }
  set database_cell($name) 1
  if {![info exists cells($name)]} {
    lappend wrong_cells "$name missing"
  } elseif {$cells($name) ne [$master getName]} {
    lappend wrong_cells "$name is $cells($name), database [$master getName]"
  }

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin   [$mterm getName]
    set key   "$name $pin"
    set net   [$iterm getNet]
    set expected [expr {$net eq "NULL" ? "" : [verilog_name [$net getName]]}]
    set found    [expr {[info exists pins($key)] ? $pins($key) : ""}]
    unset -nocomplain pins($key)
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      incr signal_pins
      if {$expected eq ""} {
        incr open_pins
      }
      if {$found ne $expected} {
        lappend wrong_pins "$name $pin on [expr {$found eq "" ? "no net" : $found}],\
          database [expr {$expected eq "" ? "no net" : $expected}]"
      }
      continue
    }
    dict incr supply_count $pin
    if {$expected eq ""} {
      lappend wrong_supply "$name $pin unconnected in the database"
    } elseif {$found ne $expected} {
      lappend wrong_supply "$name $pin on [expr {$found eq "" ? "no net" : $found}], database $expected"
    } elseif {[$net getSigType] ne $type} {
      lappend wrong_supply "$name $pin ($type) on the [$net getSigType] net $expected"
    }
  }
}

set netlist_count [dict create]
foreach name [array names cells] {
  set master $cells($name)
  if {![info exists master_type($master)]} {
    set cell [[ord::get_db] findMaster $master]
    set master_type($master) [expr {$cell eq "NULL" ? "unknown" : [$cell getType]}]
  }
  dict incr netlist_count $master_type($master)
  if {$master_type($master) eq "unknown"} {
    lappend wrong_cells "$name of unknown master $master"
  }
  if {![info exists database_cell($name)]} {
    lappend wrong_cells "$name is no instance of the database"
  }
}
foreach name [array names pins] {
  lappend wrong_pins "$name is no pin of the database"
}

foreach type [lsort -unique [concat [dict keys $database_count] [dict keys $netlist_count]]] {
  set netlist_cells  [expr {[dict exists $netlist_count $type] ? [dict get $netlist_count $type] : 0}]
  set database_cells [expr {[dict exists $database_count $type] ? [dict get $database_count $type] : 0}]
  check {$netlist_cells == $database_cells} [format "%-18s %7d instances, database %7d" $type $netlist_cells $database_cells]
}
check {![llength $wrong_cells]} "[array size cells] instances for [array size database_cell] in the database,\
  each with its master[examples $wrong_cells]"
check {![llength $wrong_pins]} "$signal_pins signal pins, each on its database net\
  ($open_pins open)[examples $wrong_pins]"
set by_name [join [lmap {pin count} [lsort -stride 2 $supply_count] {set pin "$pin $count"}] {, }]
check {![llength $wrong_supply]} "[tcl::mathop::+ 0 {*}[dict values $supply_count]] supply pins, each on its\
  database supply net ($by_name)[examples $wrong_supply]"

# =============================================================================
# Nets
# =============================================================================
set database_nets 0
foreach net [$block getNets] {
  set name [verilog_name [$net getName]]
  incr database_nets
  if {[info exists database_net($name)]} {
    lappend wrong_nets "$name twice in the database"
  }
  set database_net($name) 1
  if {![info exists declared($name)]} {
    lappend wrong_nets "$name not declared"
  }
}
foreach name [array names declared] {
  if {![info exists database_net($name)]} {
    lappend wrong_nets "$name is no net of the database"
  }
}
foreach name [array names used] {
  if {![info exists declared($name)]} {
    lappend wrong_nets "$name connected but not declared"
  }
}
check {![llength $wrong_nets]} "[array size declared] nets declared for $database_nets in the database[examples $wrong_nets]"

verdict "LVS netlist read-back"
