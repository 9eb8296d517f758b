# ============================================================================
# place.tcl
# Global placement, design repair and the first timing at SS
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_libraries
read_db $build/3_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query in the SDC must find something. The queries are wrapped
# while the file is read, so a name that matches nothing stops the flow here
# instead of leaving a silent gap in the constraints.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query _checked_$query
  proc $query {args} [format {
    set found [_checked_%1$s {*}$args]
    if {[llength $found] == 0} {
      fail "the SDC query '%1$s $args' matches nothing"
    }
    return $found
  } $query]
}
read_sdc $sdc_file
foreach query $queries {
  rename $query {}
  rename _checked_$query $query
}

with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  fail "check_setup found unconstrained or unclocked logic"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_L/H

# One timing-driven pass, with its resizing undone afterwards. Each pass
# rebuffers every driver pin, about 12 minutes at 89,000 cells, and the
# repair below does that work once on the final placement.
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} \
  -keep_resize_below_overflow 0 -density 0.60

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# buffer_ports leaves out inputs under case analysis, so scan_en gets its
# port buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate, about 22,000 pins, and
# both modes hold it constant, so no timing repair sees its slew. Left to
# repair_design it gave 111 pins over the slew limit at FF (run a15). It is
# built here as a tree: the pins in clusters of at most 24 within 20 um
# behind a BUFx6f, and each higher level in clusters of at most 12 behind a
# BUFx12f, up to the port buffer.
proc cluster {items size span} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  if {[llength $items] <= $size && $width + $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [cluster [lrange $sorted $half end] $size $span]]
}

proc load_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend items [list $x $y $iterm]
    }
  }
  return $items
}

# insert_buffer numbers the port buffer's name, so it is found from the port.
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1} {
  fail "scan_en drives [llength $port_loads] pins, not its port buffer alone"
}
set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set level      0
set tree_cells 0
foreach {size span cell} {24 20 BUFx6f_ASAP7_75t_L 12 60 BUFx12f_ASAP7_75t_L 12 150 BUFx12f_ASAP7_75t_L 12 1000 BUFx12f_ASAP7_75t_L} {
  set items [load_items $enable_net]
  if {[llength $items] <= $size} {
    break
  }
  set master [[ord::get_db] findMaster $cell]
  set index 0
  foreach group [cluster $items $size $span] {
    set name   scan_en_tree_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach item $group {
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
      [lindex $item 2] disconnect
      [lindex $item 2] connect $net
    }
    $buffer setLocation [expr {$x / [llength $group] - [$master getWidth] / 2}] \
      [expr {$y / [llength $group] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "place: scan enable level $level, $index $cell for [llength $items] loads"
  incr tree_cells $index
  incr level
}
if {[llength [load_items $enable_net]] > 12} {
  fail "scan enable tree ends with [llength [load_items $enable_net]] loads on its port buffer"
}
detailed_placement

# The functional SDC holds scan_en at 0, which hides its tree from
# repair_design. The case analysis is lifted while the other nets are
# repaired, and the tree's nets are checked for slew then.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

file mkdir $build/reports
report_checks -path_delay max -fields {slew cap fanout} -digits 1 \
  > $build/reports/4_place_before_repair.rpt
set wns_before [sta::worst_slack_cmd max]

# Start and end points of the worst paths before timing repair, one line per
# endpoint, for the owners of the logic.
set paths [open $build/reports/4_place_paths_before_repair.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  puts $paths [format "%8.1f  %s -> %s" \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $paths

repair_timing -setup

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement

# Macros stay where the floorplan put them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "macro [$inst getName] has moved from its floorplan place"
  }
}

global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_db $build/4_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format end > $build/reports/4_place_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $build/reports/4_place_worst_path.rpt
report_checks -path_delay min -format end -group_path_count 20 > $build/reports/4_place_hold.rpt

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]

# Utilization here counts every placed cell but taps, so it includes port
# buffers, ties and repair, unlike the floorplan's figure.
set cells     0
set slvt      0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[string match TAPCELL* $name]} {
    continue
  }
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# The congestion file is written only where overflow remains.
set congestion $build/reports/4_place_congestion.rpt
file delete $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion
set overflow [expr {[file exists $congestion] ? "see [file tail $congestion]" : "none"}]

set summary [open $build/reports/4_place_summary.rpt w]
puts $summary [format "wns_before_repair_ps %.1f" [sta::time_sta_ui $wns_before]]
puts $summary [format "wns_ps               %.1f" [sta::time_sta_ui $wns]]
puts $summary [format "tns_ps               %.1f" [sta::time_sta_ui $tns]]
puts $summary [format "utilization_pct      %.2f" [expr {100.0 * $used_area / $core_area}]]
puts $summary [format "cells                %d" $cells]
puts $summary [format "slvt_pct             %.2f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "overflow             %s" $overflow]
close $summary
puts [exec cat $build/reports/4_place_summary.rpt]

# Cells are too small to draw at this size, so the picture shows their
# density over the macros and pins, without the supply nets.
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $build/4_place.png
