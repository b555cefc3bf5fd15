# -----------------------------------------------------------------------------
# write_netlist.tcl : simulation netlist from a placed or routed database
# -----------------------------------------------------------------------------
read_db $::env(NETLIST_DB)

# Bond pads, pad fillers and corners have no logic and no simulation model
write_verilog -remove_cells {bondpad_70x70 sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST_OUT)

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [expr {[[$inst getMaster] isBlock] ? "macro" : [[$inst getMaster] isPad] ? "pad" : "cell"}]
}
puts "Netlist of $::env(NETLIST_DB): [dict get $counts cell] cells, [dict get $counts macro] macros, [dict get $counts pad] pad ring instances"
