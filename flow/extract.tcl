# -----------------------------------------------------------------------------
# extract.tcl : sign-off extraction of a routed database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_EXTRACT_DB)
read_corner_libraries
extract_corners $::env(FLOW_EXTRACT_SPEF)
