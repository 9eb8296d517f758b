# ============================================================================
# eco_fix.tcl
# Reroute of the nets at the ECO route's last DRC markers
# ============================================================================
# The whole-layout route of the ECO stage can end with a few markers that
# its later passes no longer move (run a14: one marker from pass 23 until
# it was stopped in pass 53). This stage reads the router's report,
# removes the wires of every net that a marker names, and routes again
# from the guides with every other wire kept. With no marker in the
# report it only copies the database. Any marker left afterwards fails.
#
# Inputs:  $build/8_eco.odb, $build/reports/8_eco_drc.rpt
# Outputs: $build/8_eco_fixed.odb, $build/reports/8_eco_fix_drc.rpt,
#          $build/reports/8_eco_fix_summary.rpt
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/drc_markers.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

read_libraries
read_db $build/8_eco.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Nets named by the markers
# ----------------------------------------------------------------------------

# Each marker is a "violation type:" line, then a "srcs:" line whose
# sources read net:NAME, inst:NAME or obs:... (a blockage, such as a
# macro or the power grid). Only nets are torn up. A marker that names no
# signal net cannot be mended here and fails at once.
set report $build/reports/8_eco_drc.rpt
set markers_before [drc_markers $report]
set marker_nets {}
set file [open $report]
set lines [split [read $file] \n]
close $file
set type ""
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
    continue
  }
  if {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
    set found 0
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "marker source $source is not a net of the database"
      }
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      set found 1
      if {$name ni $marker_nets} {
        lappend marker_nets $name
      }
    }
    if {!$found} {
      fail "a $type marker names no signal net ($sources)"
    }
  }
}
puts [format "eco_fix: %d markers, %d nets: %s" $markers_before \
  [llength $marker_nets] [join $marker_nets " "]]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set drc_report $build/reports/8_eco_fix_drc.rpt
file delete $drc_report
if {[llength $marker_nets] > 0} {
  foreach name $marker_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -verbose 1
  set markers [drc_markers $drc_report]
} else {
  set markers 0
}
write_db $build/8_eco_fixed.odb

set summary [open $build/reports/8_eco_fix_summary.rpt w]
puts $summary [format "markers before %d, nets rerouted %d: %s" $markers_before \
  [llength $marker_nets] [join $marker_nets " "]]
puts $summary [format "drc_markers %d" $markers]
close $summary
puts [exec cat $build/reports/8_eco_fix_summary.rpt]
if {$markers > 0} {
  fail "ECO fix left $markers DRC markers, see $drc_report"
}
