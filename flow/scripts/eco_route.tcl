# ============================================================================
# eco_route.tcl
# Detailed route of the ECO stage
# ============================================================================

# Routes the nets whose wires eco.tcl removed.
#
# The router stopped with DRT-1231 (a pin without access point) on nets
# that the repair had not touched, one pin at a time, in run a09's ECOs
# (run a10). Each such net had a wire that ended exactly on the edge of one
# of the router's workers (7 global route cells square, counted from the
# cell grid's origin) and on a pin of the net itself, while that pin's
# access points lay in the neighbouring worker: the routed database keeps
# the breaks that the router made at worker edges, and a worker that finds
# such an end on a pin looks for an access point of the pin inside itself.
# Before routing, every net with a wire end on a pin at a worker edge of
# the first three passes (offsets 0, -2 and -5 cells) loses its wires and
# is routed again from its guide: 292 nets on run a09's ECO, among them all
# three that had stopped the router.
#
# Should the router still stop so, the Makefile runs this script again with
# that pin in ECO_TEAR, whose net is torn up in the same way, as the closing
# notes of the sign-off command advise.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/drc_markers.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

read_libraries
read_db $build/8_eco_placed.odb

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Nets with a wire end on one of their own pins at a worker edge.
proc boundary_pin_nets {block offsets} {
  set grid [$block getGCellGrid]
  set gx   [$grid getGridX]
  set gy   [$grid getGridY]
  set step [expr {[lindex $gx 1] - [lindex $gx 0]}]
  set ox   [lindex $gx 0]
  set oy   [lindex $gy 0]
  set size [expr {7 * $step}]
  set dec  [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set points {}
    $dec begin [$net getWire]
    while {1} {
      set op [$dec next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op != $::odb::dbWireDecoder_POINT && $op != $::odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$dec getPoint] x y
      foreach offset $offsets {
        if {($x - $ox - $offset * $step) % $size == 0 || ($y - $oy - $offset * $step) % $size == 0} {
          lappend points $x $y
          break
        }
      }
    }
    set hit 0
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        set rect [lindex $geometry 1]
        foreach {x y} $points {
          if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

set edge_nets [boundary_pin_nets $block {0 -2 -5}]

set torn {}
if {[info exists ::env(ECO_TEAR)] && [string trim $::env(ECO_TEAR)] ne ""} {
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
    lappend torn [[$inst findITerm $pin_name] getNet]
  }
}

global_route -start_incremental
foreach net [concat $edge_nets $torn] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco_route: wires removed from [llength $edge_nets] nets with a wire end on a pin at a worker edge"
puts "eco_route: wires removed from [llength $torn] more nets after DRT-1231: [lmap net $torn {$net getName}]"

file mkdir $build/reports
set drc_report $build/reports/8_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

write_db $build/8_eco.odb

set markers [drc_markers $drc_report]

set summary [open $build/reports/8_eco_summary.rpt w]
puts $summary [exec cat $build/reports/8_eco_repair.rpt]
puts $summary [format "nets torn at worker edges %d, after DRT-1231 %d" [llength $edge_nets] [llength $torn]]
puts $summary [format "drc_markers %d" $markers]
close $summary
puts [exec cat $build/reports/8_eco_summary.rpt]

if {$markers > 0} {
  fail "ECO route left $markers DRC markers, see $drc_report"
}
