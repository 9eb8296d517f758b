# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source [file dirname [info script]]/setup.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design with sign-off parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
suppress_message STA 1212
foreach file $lib_files {
  read_liberty -corner slow $file
  read_liberty -corner fast [string map {_SS_ _FF_} $file]
}

read_db $build/8_route.odb

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The repair reads the parasitics that extract.tcl took from this layout in
# a session of its own. ASAP7 has one set of rules, so both corners read the
# same file.
#
# The repair reads global routes where it rebuilds a net, and the routes
# that the global router takes from a routed database are incomplete
# (RSZ-0074, run a08). They are cleared, so that the repair estimates from
# placement. The incremental global route then starts, so that it sees
# every change, and the SPEF replaces the estimate on every routed net.
grt::clear_route_guides
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_route.spef
}

file mkdir $build/reports
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 10 > $build/reports/8_eco_before_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -format end -group_path_count 10 > $build/reports/8_eco_before_hold_$corner.rpt
}
set before [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every cell is locked through the repair and legalization, so that only new
# and resized cells move.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Setup is repaired by threshold voltage swaps only. The flavors share
# their layout, so no wire changes. Sizing in run a08 changed 4,822 cells,
# and the route of their 9,263 nets cost as much as a whole route.
repair_timing -setup -setup_margin 0 -sequence vt_swap
# repair_design is not run: on this database it stops with RSZ-0074 as
# well (run a08), so the slew misses of the extracted wires stay open.
repair_timing -hold -hold_margin 2
set after [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# A cell whose master differs only in its flavor keeps its place and pins.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq $master} {
    continue
  }
  if {[dict exists $masters $name] &&
      [regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} {
    incr swapped
    continue
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  lappend changed $inst
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: $swapped flavor swaps, [llength $changed] new or resized cells"

# The wires of every net on a new or resized cell are removed, so that the
# router draws them again to the new pins.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [dict size $nets] nets routed again"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $build/reports/8_eco_drc.rpt
file delete $drc_report
if {[dict size $nets] > 0} {
  detailed_route -output_drc $drc_report -verbose 1
}

write_db $build/8_eco.odb

set summary [open $build/reports/8_eco_summary.rpt w]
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

# The figure after repair reads extracted parasitics on unchanged nets and
# none on new ones; finish.tcl extracts the whole layout again.
puts $summary [format "before repair setup wns %7.1f ps, hold wns %7.1f ps (extracted parasitics)" {*}$before]
puts $summary [format "after repair  setup wns %7.1f ps, hold wns %7.1f ps (before routing)" {*}$after]
puts $summary [format "flavor swaps %d, other changed cells %d, nets routed again %d" $swapped [llength $changed] [dict size $nets]]
puts $summary [format "drc_markers %d" $markers]
close $summary
puts [exec cat $build/reports/8_eco_summary.rpt]

if {$markers > 0} {
  fail "ECO route left $markers DRC markers, see $drc_report"
}
