# ============================================================================
# eco_route.tcl
# Detailed route of the ECO stage
# ============================================================================

# Routes the whole repaired layout again from its global routes: the
# routed database's guides for unchanged nets and the incremental global
# route's for the nets that eco.tcl changed.
#
# Routes of the changed nets alone, over the other nets' wires, did not
# end (runs a10 and a12). In run a10 they stopped with DRT-1231 (a pin
# without access point) where a kept wire ended on its own pin at the edge
# of one of the router's tiles. In run a12, with those nets' wires removed
# too, the router still worked on the whole die: 51,321 markers after its
# first pass against 57,546 for the whole route of run a11, and then 21,393,
# 18,343, 10,126, 8,604, 7,668, 7,250 and 7,120, where run a11's whole
# route had 809 after its fifth pass and none after its thirtieth. With
# every wire removed, the route starts as run a11's did.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/drc_markers.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

read_libraries
read_db $build/8_eco_placed.odb

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco_route: wires removed from $cleared nets"

file mkdir $build/reports
set drc_report $build/reports/8_eco_drc.rpt
file delete $drc_report
# The route ends after 30 passes (passes 0 to 29); eco_fix.tcl reroutes
# the nets at any marker left. Run a11's whole route ended clean after
# pass 29. Run a14 held one marker from pass 23 until it was stopped in
# pass 53, after 5 h 12 min; from pass 30 on, single passes took up to
# 40 minutes on one thread, against 4 minutes or less before.
# The router also writes its marker report every five passes, so that a
# marker that stays shows its place and type while the route still runs.
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 30 \
  -drc_report_iter_step 5

write_db $build/8_eco.odb

set markers [drc_markers $drc_report]

set summary [open $build/reports/8_eco_summary.rpt w]
puts $summary [exec cat $build/reports/8_eco_repair.rpt]
puts $summary [format "wires removed from %d nets before the route" $cleared]
puts $summary [format "drc_markers %d" $markers]
close $summary
puts [exec cat $build/reports/8_eco_summary.rpt]

if {$markers > 0} {
  fail "ECO route left $markers DRC markers, see $drc_report"
}
