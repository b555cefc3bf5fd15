# -----------------------------------------------------------------------------
# views_readback_timing.tcl : netlist, SPEF and SDC views against sign-off
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views_settings.tcl]
source [file join [file dirname [info script]] own_checks.tcl]
package require json

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set spef   [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : [view_file spef $corner]}]
set report $::env(VIEWS_SIGNOFF)/report.json

# The views reproduce the sign-off run's own netlist, extraction and
# constraints, so its slacks must agree to the picosecond.
set tolerance 0.001

foreach {name path} [list netlist [view_file v] SPEF $spef SDC [view_file sdc $mode]] {
  require_file $name $path
}

# =============================================================================
# Timing
# =============================================================================
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_verilog [view_file v]
link_design $views_design
read_sdc [view_file sdc $mode]
read_view_spef $spef
set slacks [dict create]
foreach {side role} {max setup min hold} {
  dict set slacks $role [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# Port slacks of the functional mode, for the read-back of the timing model
if {$mode eq "func" && [info exists ::env(VIEWS_PORTS)]} {
  set out [open $::env(VIEWS_PORTS) w]
  dict for {port roles} [port_slacks] {
    dict for {role slack} $roles {
      puts $out [format "%s\t%s\t%.6f" $port $role $slack]
    }
  }
  close $out
}

# =============================================================================
# Sign-off figures
# =============================================================================
foreach {name path} [list "sign-off report" $report "final database" $::env(VIEWS_DB)] {
  require_file $name $path
}
set file [open $report]
set signoff_report [json::json2dict [read $file]]
close $file
set figures [expr {[dict exists $signoff_report figures] ? [dict get $signoff_report figures] : {}}]
set inputs  [expr {[dict exists $signoff_report inputs] ? [dict get $signoff_report inputs] : {}}]

# The figures count only if the sign-off run judged this very database.
set digest [lindex [exec sha256sum $::env(VIEWS_DB)] 0]
set judged [dict values [dict filter $inputs key "*/[file tail $::env(VIEWS_DB)]"]]
check {$judged eq [list $digest]} "sign-off report of [file tail $::env(VIEWS_DB)] with sha256 [string range $digest 0 15]"

dict for {role slack} $slacks {
  set key ${role}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $key]} {
    check 0 "$role slack of $mode at $corner in the sign-off report ($key missing)"
    continue
  }
  set signoff [dict get $figures $key]
  check {abs($slack - $signoff) <= $tolerance} [format "%-5s %-5s %-16s %+.6f ns, sign-off %+.6f ns, %.1f ps apart (tolerance %.0f ps)" \
    $role $mode $corner $slack $signoff [expr {1000 * abs($slack - $signoff)}] [expr {1000 * $tolerance}]]
}

verdict "timing read-back"
