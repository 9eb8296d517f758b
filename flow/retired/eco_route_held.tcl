# ============================================================================
# eco_route.tcl
# Route of the ECO nets, every other wire held
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/drc_markers.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

foreach file $lef_files {
  read_lef $file
}
read_def $build/8_eco_placed.def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

proc read_lines {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set routes {}
foreach name [read_lines $build/8_eco_nets.txt] {
  if {$name ne ""} {
    dict set routes $name listed
  }
}
set listed [dict size $routes]

# Changed cells, 0.1 um larger on each side, in 2 um bins
set bin 2000
proc add_box {bins_name x1 y1 x2 y2} {
  upvar 1 $bins_name bins
  for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
    for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
      dict lappend bins $bx,$by [list $x1 $y1 $x2 $y2]
    }
  }
}
proc over_box {bins x1 y1 x2 y2} {
  for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
    for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach box [dict get $bins $bx,$by] {
        lassign $box cx1 cy1 cx2 cy2
        if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

set halo 100
set cell_bins {}
foreach name [read_lines $build/8_eco_cells.txt] {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "changed cell $name is not in the DEF"
  }
  set box [$inst getBBox]
  add_box cell_bins [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

set patches {}
foreach line [read_lines $build/8_eco_patches.txt] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    fail "unreadable patch line: $line"
  }
  dict lappend patches [lindex $line 0] [lrange $line 1 end]
}

# ----------------------------------------------------------------------------
# Held nets become special
# ----------------------------------------------------------------------------

# A route of a routed database reworks the whole layout, however few nets
# changed (run a12 kept 7,120 markers after eight passes, and trial t11, of
# two nets, had 4,490 in its first pass). Every net that keeps its wires is
# therefore made special here, with its wires and the router's patches as
# special wires, so that the router sees them as fixed shapes and routes
# only the listed nets. A held net with a wire or patch on M1 to M2 over a
# changed cell is routed again too, so that no pin of that cell lies under
# a held wire.
# A via counts by its bottom layer, so a V1 or V2 via over a cell is caught
# with M1 and M2. M2 was left out until run a34, whose ECO route kept 544
# markers after 30 passes, 279 of them on M2 beside new buffers under held
# M2 wires.
set low_layers {M1 M2}
set held 0
set neighbours 0
set shapes_held 0
set path  [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $routes $name]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  # Shapes as {via object x y} or {rect layer x1 y1 x2 y2}.
  set items {}
  set near 0
  set itr [odb::new_dbWirePathItr]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set item [odb::dbWirePathShape_shape_get $shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        if {$via eq "NULL"} {
          set via [$item getVia]
        }
        lassign [$item getViaXY] x y
        lappend items [list via $via $x $y]
        set bottom [[$via getBottomLayer] getName]
      } else {
        set layer [$item getTechLayer]
        set box [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
        lappend items [list rect $layer {*}$box]
        set bottom [$layer getName]
      }
      if {!$near && $bottom in $low_layers && [over_box $cell_bins [$item xMin] [$item yMin] [$item xMax] [$item yMax]]} {
        set near 1
      }
    }
  }
  odb::delete_dbWirePathItr $itr
  if {[dict exists $patches $name]} {
    foreach patch [dict get $patches $name] {
      lassign $patch layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        fail "patch of $name on unknown layer $layer_name"
      }
      lappend items [list rect $layer $x1 $y1 $x2 $y2]
      if {!$near && $layer_name in $low_layers && [over_box $cell_bins $x1 $y1 $x2 $y2]} {
        set near 1
      }
    }
  }
  odb::dbWire_destroy $wire
  if {$near} {
    dict set routes $name neighbour
    incr neighbours
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $items {
    if {[lindex $item 0] eq "via"} {
      lassign $item - via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $item - layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  incr shapes_held [llength $items]
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held ($shapes_held shapes), [dict size $routes] to route: $listed listed, $neighbours with low wires over changed cells"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Global routing sees the held wires as blockages. Its congestion is
# reported, not fatal, since the detailed route decides.
file mkdir $build/reports
global_route -allow_congestion -congestion_report_file $build/reports/8_eco_congestion.rpt -verbose

# The route ends after 30 passes, and the router writes its marker report
# after every pass (8_eco_drc.rpt-N.rpt), so that the markers of a route
# that is stopped can still be placed.
set drc_report $build/reports/8_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 30 -drc_report_iter_step 1
set markers [drc_markers $drc_report]

write_def $build/8_eco_routed.def
set file [open $build/8_eco_routed_nets.txt w]
foreach name [lsort [dict keys $routes]] {
  puts $file $name
}
close $file

set summary [open $build/reports/8_eco_route.rpt w]
puts $summary [format "nets held %d (%d shapes), nets routed %d: %d listed by the repair, %d with low wires over changed cells" \
  $held $shapes_held [dict size $routes] $listed $neighbours]
puts $summary [format "drc_markers %d" $markers]
close $summary
puts [exec cat $build/reports/8_eco_route.rpt]

if {$markers > 0} {
  fail "ECO route left $markers DRC markers, see $drc_report"
}
