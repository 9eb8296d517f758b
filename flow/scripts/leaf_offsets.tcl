# ============================================================================
# leaf_offsets.tcl
# Clock arrival of each leaf against the registers' mean, at one corner
# ============================================================================

# Reads DATABASE and, with SPEF set, that extraction of its detailed route;
# without SPEF it routes DATABASE (the tree stage's) globally as the global
# route stage does. It writes to OUT one line for each cell that
# drives clk_core register clock pins: its database name, the mean late
# arrival of its registers less the mean of all clk_core registers, in ps,
# and the number of its registers. The SRAMs are left out. One corner is loaded
# (CORNER = SS, TT or FF), because with both loaded the fast corner's clock
# arrivals on long branches read up to 22 ps off the one-corner figure
# (run a25).

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sta_procs.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

set corner $::env(CORNER)
if {[lsearch {SS TT FF} $corner] < 0} {
  fail "unknown corner '$corner'"
}
foreach file $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $::env(DATABASE)
read_clocked_sdc

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  # ASAP7 has one set of extraction rules, which serves every corner.
  read_spef $::env(SPEF)
} else {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route
  estimate_parasitics -global_routing
}

set sum 0.0
set count 0
set leaves {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock == 1"] {
  if {[[[$pin instance] liberty_cell] name] eq "fakeram7_64x256"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set sum [expr {$sum + $arrival}]
  incr count
  dict lappend leaves [[sta::sta_to_db_inst [[net_driver [$pin net]] instance]] getName] $arrival
}
if {$count == 0} {
  fail "no clk_core register found"
}
set mean [expr {$sum / $count}]

set out [open $::env(OUT) w]
dict for {leaf arrivals} $leaves {
  puts $out [format "%s %.2f %d" $leaf \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}] [llength $arrivals]]
}
close $out
puts [format "leaf_offsets: %s, %d registers on %d leaves, mean %.1f ps" $corner $count [dict size $leaves] $mean]
