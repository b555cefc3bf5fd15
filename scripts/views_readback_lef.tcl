# -----------------------------------------------------------------------------
# views_readback_lef.tcl : abstract view against the final database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views_settings.tcl]
source [file join [file dirname [info script]] own_checks.tcl]

set lef [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : [view_file lef]}]
require_file "abstract" $lef
require_file "final database" $::env(VIEWS_DB)

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
read_lef -library $lef

set master [[ord::get_db] findMaster $views_design]
if {$master eq "NULL"} {
  puts "FAIL the abstract has no macro $views_design"
  exit 1
}

proc boxes {shapes} {
  return [lsort [lmap box $shapes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
}

# =============================================================================
# Outline
# =============================================================================
set die [$block getDieArea]
check {[$master getType] eq "BLOCK"} "class BLOCK ([$master getType])"
check {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]} \
  [format "size %.3f by %.3f um, die %.3f by %.3f um" [um [$master getWidth]] [um [$master getHeight]] [um [$die dx]] [um [$die dy]]]

# =============================================================================
# Pins
# =============================================================================
# Each port of the database is a pin of the same direction and use, with
# exactly its bond-pad shapes.
set wrong {}
set ports [$block getBTerms]
foreach port $ports {
  set name [$port getName]
  set pin [$master findMTerm $name]
  if {$pin eq "NULL"} {
    lappend wrong "$name missing"
    continue
  }
  if {[$pin getIoType] ne [$port getIoType] || [$pin getSigType] ne [$port getSigType]} {
    lappend wrong "$name is [$pin getIoType] [$pin getSigType], port [$port getIoType] [$port getSigType]"
  }
  set expected [boxes [concat {*}[lmap bpin [$port getBPins] {$bpin getBoxes}]]]
  set found    [boxes [concat {*}[lmap mpin [$pin getMPins] {$mpin getGeometry}]]]
  if {$found ne $expected} {
    lappend wrong "$name shapes [llength $found], bond pad [llength $expected]: [lindex $found 0] against [lindex $expected 0]"
  }
}
foreach pin [$master getMTerms] {
  if {[$block findBTerm [$pin getName]] eq "NULL"} {
    lappend wrong "[$pin getName] is no port of the database"
  }
}
check {![llength $wrong]} "[llength [$master getMTerms]] pins for [llength $ports] ports, each on its bond pad[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {; }]" : ""}]"

# =============================================================================
# Obstructions
# =============================================================================
# Every routing layer holds wires or cells of the chip, so each must be
# obstructed, and only inside the outline.
set obstructed [dict create]
set outside 0
foreach box [$master getObstructions] {
  dict incr obstructed [[$box getTechLayer] getName]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
    incr outside
  }
}
set bare {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && ![dict exists $obstructed [$layer getName]]} {
    lappend bare [$layer getName]
  }
}
check {![llength $bare]} "obstructions on every routing layer ([dict size $obstructed] layers[expr {[llength $bare] ? ", none on [join $bare {, }]" : ""}])"
check {$outside == 0} "obstructions inside the outline ($outside outside)"

verdict "abstract read-back"
