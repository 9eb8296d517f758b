# ============================================================================
# drc_markers.tcl
# Count of the router's DRC markers
# ============================================================================

# The router writes one "violation type:" line for each marker, and an
# empty report when it leaves none (run a09). A missing report fails.
proc drc_markers {report} {
  if {![file exists $report]} {
    fail "the router wrote no DRC report ($report)"
  }
  set markers 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
  return $markers
}
