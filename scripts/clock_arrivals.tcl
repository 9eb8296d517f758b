# ============================================================================
# clock_arrivals.tcl
# Register clock arrivals of a layout
# ============================================================================

# DATABASE is a routed database and SPEF its extracted parasitics, or a
# placed one with a clock tree and no SPEF, which is then routed globally
# and read on global route parasitics. Prints the quantiles of the clk_core
# registers' clock arrivals, late at SS and early at FF scaled by
# 1.05 / 0.95 as the ECO stage reads them, the leaf buffers of the latest
# 3% at SS, and the clock path of the latest registers (LATEST, default 5),
# cell by cell with place and arrivals.

source [file dirname [info script]]/../flow/scripts/setup.tcl
source [file dirname [info script]]/../flow/scripts/sta_procs.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

read_two_corners
read_db $::env(DATABASE)

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  # Without a SPEF the database is routed globally, as the global route
  # stage does, and read on global route parasitics.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route
  estimate_parasitics -global_routing
}

set registers {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock == 1"] {
  if {[[[$pin instance] liberty_cell] name] eq "fakeram7_64x256"} {
    continue
  }
  lappend registers [list [get_property $pin arrival_max_rise] \
                          [expr {[get_property $pin arrival_min_rise] * 1.05 / 0.95}] $pin]
}
set count [llength $registers]
if {$count == 0} {
  fail "no clk_core register found"
}

# Quantiles
foreach {corner index} {SS 0 FF 1} {
  set sorted [lsort -real -index $index $registers]
  set line [format "%s %d registers:" $corner $count]
  foreach quantile {0 0.01 0.05 0.25 0.5 0.75 0.95 0.99 0.995 1} {
    append line [format " q%s %.1f" $quantile [lindex $sorted [expr {int($quantile * ($count - 1))}] $index]]
  }
  puts $line
}

# Leaf buffers of the latest 3% at SS
set sorted [lsort -real -index 0 $registers]
set leaves {}
foreach entry [lrange $sorted [expr {int(0.97 * $count)}] end] {
  dict incr leaves [get_full_name [[net_driver [[lindex $entry 2] net]] instance]]
}
puts "leaf buffers of the latest 3% at SS:"
dict for {leaf registers_below} $leaves {
  puts "  $leaf $registers_below"
}

# Clock paths of the latest registers
set latest [expr {[info exists ::env(LATEST)] ? $::env(LATEST) : 5}]
foreach entry [lrange [lreverse $sorted] 0 [expr {$latest - 1}]] {
  lassign $entry slow fast pin
  puts [format "register %s SS %.1f FF %.1f" [get_full_name $pin] $slow $fast]
  set driver [net_driver [$pin net]]
  while {$driver ne "" && ![$driver is_top_level_port]} {
    set inst  [$driver instance]
    set input [$inst find_pin A]
    if {$input eq "NULL" || $input eq ""} {
      set input [$inst find_pin CLK]
    }
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    puts [format "    %-50s %-22s in %7.1f out %7.1f ps at %.1f, %.1f um" [get_full_name $inst] \
      [[$inst liberty_cell] name] [get_property $input arrival_max_rise] [get_property $driver arrival_max_rise] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set driver [net_driver [$input net]]
  }
}
