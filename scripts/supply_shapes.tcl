# -----------------------------------------------------------------------------
# supply_shapes.tcl : supply straps, rails and via arrays as a table
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] own_checks.tcl]

set database $::env(CHECK_DB)
require_file "final database" $database
read_db $database
set block [ord::get_db_block]

# One line for each wire or via array of every supply net's grid, in um.
# A via gives its cut layer, the metal layers below and above it, and its
# number of cuts.
set table [open $::env(CHECK_SHAPES) w]
puts $table [join {net kind layer below above x_min y_min x_max y_max cuts shape} "\t"]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || ![llength [$net getSWires]]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [um $value]}]
      if {![$box isVia]} {
        puts $table [join [list [$net getName] wire [[$box getTechLayer] getName] - - {*}$corners 0 [$box getWireShapeType]] "\t"]
        incr count
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set cuts 0
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} {
          incr cuts
          set cut_layer [[$shape getTechLayer] getName]
        }
      }
      puts $table [join [list [$net getName] via $cut_layer [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
        {*}$corners $cuts [$box getWireShapeType]] "\t"]
      incr count
    }
  }
}
close $table
check {$count > 0} "$count supply shapes written to $::env(CHECK_SHAPES)"
verdict "supply shapes"
