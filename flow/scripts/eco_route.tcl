# ============================================================================
# eco_route.tcl
# Route of the ECO nets on the whole database
# ============================================================================

# The ECO stage (eco.tcl) leaves the nets that it changed without wires and
# every other net with its detailed route. This stage routes the whole
# database: the global router routes only the nets without wires, and the
# detailed router keeps each wire that it finds clean and moves others
# only where the new wires need room.
#
# The detailed router stops with DRT-1231 ("Pin ... does not have access
# point") on pins of nets that the repair did not change. In run a10 each
# such net had a wire that ended exactly on the edge of one of the
# router's workers (7 global route cells square, counted from the grid's
# origin) and on a pin of the net itself, while the pin's access points
# lay in the neighbouring worker. Every net with a wire end on one of its
# own pins at a worker edge of the first three passes (offsets 0, -2 and
# -5 cells) therefore loses its wire before the route; in run a11 that
# took the first pass past the three points where run a10's routes had
# stopped. Should the router still stop so, the Makefile appends the
# named pin to 8_eco_release_pins.txt and runs this stage again; the nets
# of the pins listed there lose their wires too. Run a41's first route
# stopped on the scan enable pin of u_spill_wr.axi_wdata[15], as run
# a37's trial had.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/drc_markers.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

read_libraries
read_db $build/8_eco_placed.odb
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

proc read_lines {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set lines {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      lappend lines [string trim $line]
    }
  }
  close $file
  return $lines
}

# Signal nets of two or more pins without a wire.
proc open_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

set listed [read_lines $build/8_eco_nets.txt]
foreach name $listed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "ECO net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    fail "ECO net $name still has a wire"
  }
}

# Nets with a wire end on one of their own pins at a worker edge whose
# offset from the grid's origin is one of offsets (in global route cells).
proc worker_edge_nets {block offsets} {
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
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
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

set edge_nets [worker_edge_nets $block {0 -2 -5}]
foreach net $edge_nets {
  odb::dbWire_destroy [$net getWire]
}

# Pins on which an earlier run of this stage stopped with DRT-1231, as
# instance/pin; the names keep the database's escapes.
set released {}
foreach pin [read_lines $build/8_eco_release_pins.txt] {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
    fail "released pin $pin is not instance/pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "released pin $pin: no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "released pin $pin has no net in the database"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend released [$net getName]
}
set unrouted [llength [open_nets $block]]
puts "eco_route: [llength $listed] nets listed by the repair, [llength $edge_nets] with a wire end on their own pin at a worker edge, [llength $released] released for pin access, $unrouted nets without a wire"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Congestion is reported, not fatal, since the detailed route decides.
file mkdir $build/reports
global_route -allow_congestion -congestion_report_file $build/reports/8_eco_congestion.rpt -verbose

# The router writes its marker report after every pass
# (8_eco_drc.rpt-N.rpt), so that the markers of a route that is stopped can
# still be placed. A stop with DRT-1231 prints the pin only in the log, so
# the Makefile reads it there.
set drc_report $build/reports/8_eco_drc.rpt
file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 30 -drc_report_iter_step 1} message]} {
  fail "detailed route stopped: $message"
}
set markers [drc_markers $drc_report]
set open [open_nets $block]

write_db $build/8_eco.odb

set summary [open $build/reports/8_eco_route.rpt w]
puts $summary [format "nets listed by the repair %d, with a wire end on their own pin at a worker edge %d, released for pin access %d, without a wire before the route %d" \
  [llength $listed] [llength $edge_nets] [llength $released] $unrouted]
puts $summary [format "drc_markers %d" $markers]
puts $summary [format "nets of two or more pins without a wire %d" [llength $open]]
close $summary
puts [exec cat $build/reports/8_eco_route.rpt]

if {[llength $open] > 0} {
  fail "[llength $open] nets have no wire after the ECO route, such as [lrange $open 0 4]"
}
if {$markers > 0} {
  fail "ECO route left $markers DRC markers, see $drc_report"
}
