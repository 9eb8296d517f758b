# ============================================================================
# eco_route.tcl
# Detailed route of the ECO stage
# ============================================================================

# Routes the nets whose wires eco.tcl removed. The router can stop with
# DRT-1231 (a pin without access point) on a net that kept its wires: in run
# a09's ECOs it stopped so on the scan input of one flop, on a net that the
# repair had not touched. The Makefile then runs this script again with that
# pin in ECO_TEAR, whose nets lose their wires and get a new global route
# before the detailed route, as the closing notes of the sign-off command
# advise.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/drc_markers.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

read_libraries
read_db $build/8_eco_placed.odb

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set torn {}
if {[info exists ::env(ECO_TEAR)] && [string trim $::env(ECO_TEAR)] ne ""} {
  global_route -start_incremental
  # The names keep their escapes, so the variable is split on spaces rather
  # than read as a Tcl list.
  foreach pin [split [string trim $::env(ECO_TEAR)] " "] {
    if {$pin eq ""} {
      continue
    }
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      fail "ECO_TEAR names $inst_name, which is not in the design"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend torn [$net getName]
  }
  global_route -end_incremental
  puts "eco_route: wires removed from [llength $torn] more nets: $torn"
}

file mkdir $build/reports
set drc_report $build/reports/8_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

write_db $build/8_eco.odb

set markers [drc_markers $drc_report]

set summary [open $build/reports/8_eco_summary.rpt w]
puts $summary [exec cat $build/reports/8_eco_repair.rpt]
puts $summary [format "nets torn after DRT-1231 %d" [llength $torn]]
puts $summary [format "drc_markers %d" $markers]
close $summary
puts [exec cat $build/reports/8_eco_summary.rpt]

if {$markers > 0} {
  fail "ECO route left $markers DRC markers, see $drc_report"
}
