# ============================================================================
# route.tcl
# Detailed route
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/drc_markers.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

read_libraries
read_db $build/7_groute.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# set_routing_layers above holds the router to M2 to M7, and M8 and M9
# carry the grid only.
file mkdir $build/reports
set drc_report $build/reports/8_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

write_db $build/8_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set markers [drc_markers $drc_report]

# Wire length and vias by layer are in the router's log and in sign-off's
# routing figures.
set summary [open $build/reports/8_route_summary.rpt w]
puts $summary [format "drc_markers    %d" $markers]
close $summary
puts [exec cat $build/reports/8_route_summary.rpt]

if {$markers > 0} {
  fail "detailed route left $markers DRC markers, see $drc_report"
}
