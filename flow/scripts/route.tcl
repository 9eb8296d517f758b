# ============================================================================
# route.tcl
# Global and detailed routing
# ============================================================================

source [file dirname [info script]]/setup.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

define_corners slow fast
suppress_message STA 1212
foreach file $lib_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}

read_db $build/6_cts.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M8 and M9 carry the grid only.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

file mkdir $build/reports
set congestion $build/reports/7_route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose

# global_route stops on overflow by itself. The report is written only
# where some remains, so its presence is checked as well.
if {[file exists $congestion] && [file size $congestion] > 0} {
  fail "global route left overflow, see $congestion"
}

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 10 > $build/reports/7_groute_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -format end -group_path_count 10 > $build/reports/7_groute_hold_$corner.rpt
}
set groute_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set groute_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the library no diode,
# so the check is run to prove it finds nothing.
set antennas [check_antennas -report_file $build/reports/7_route_antenna.rpt]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $build/reports/7_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

write_db $build/7_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
}

set length 0
set vias   0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr length [$wire getLength]
    incr vias   [llength [$wire getVias]]
  }
}

set summary [open $build/reports/7_route_summary.rpt w]
puts $summary [format "groute_setup_wns_ps %.1f" $groute_setup]
puts $summary [format "groute_hold_wns_ps  %.1f" $groute_hold]
puts $summary [format "antenna_violations  %s" $antennas]
puts $summary [format "drc_markers         %d" $markers]
puts $summary [format "wire_length_um      %.0f" [expr {double($length) / $dbu}]]
puts $summary [format "vias                %d" $vias]
close $summary
puts [exec cat $build/reports/7_route_summary.rpt]

if {$markers > 0} {
  fail "detailed route left $markers DRC markers, see $drc_report"
}
