# ============================================================================
# sta_procs.tcl
# Two-corner libraries and clock net walks
# ============================================================================

# Sourced after setup.tcl by the clock reports in scripts/. The stage
# scripts keep their own copies until their next change, since a change to
# a stage script rebuilds that stage and every later one.

# The slow and fast corners, each with its own Liberty files.
proc read_two_corners {} {
  define_corners slow fast
  suppress_message STA 1212
  foreach file $::lib_files {
    read_liberty -corner slow $file
    read_liberty -corner fast [string map {_SS_ _FF_} $file]
  }
}

# The pin that drives a net, or "" for none.
proc net_driver {net} {
  set pins [$net pin_iterator]
  set driver ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set driver $pin
    }
  }
  $pins finish
  return $driver
}
