# ============================================================================
# sta_procs.tcl
# Corner libraries, clock constraints and clock net walks
# ============================================================================

# Sourced after setup.tcl by the tree, global route, ECO and finish stages
# and by the clock reports in scripts/.

# Corners named slow, typ and fast, each with its own Liberty files. The
# SRAM has one view, which serves every corner.
proc read_corners {corners} {
  define_corners {*}$corners
  suppress_message STA 1212
  set views {slow _SS_ typ _TT_ fast _FF_}
  foreach file $::lib_files {
    foreach corner $corners {
      read_liberty -corner $corner [string map [list _SS_ [dict get $views $corner]] $file]
    }
  }
}

proc read_two_corners {} {
  read_corners {slow fast}
}

# Constraints of a layout whose clock tree is built.
proc read_clocked_sdc {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  source $::platform/setRC.tcl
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

# The clock cells above a pin up to the clock port, nearest first, each as
# {instance input output}.
proc clock_chain {pin} {
  set chain {}
  set driver [net_driver [$pin net]]
  while {$driver ne "" && ![$driver is_top_level_port]} {
    set inst  [$driver instance]
    set input [$inst find_pin A]
    if {$input eq "NULL" || $input eq ""} {
      set input [$inst find_pin CLK]
    }
    lappend chain [list $inst $input $driver]
    set driver [net_driver [$input net]]
  }
  return $chain
}
