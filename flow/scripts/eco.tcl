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
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $platform/setRC.tcl
# Clock nets that the repair changes are estimated as the tree stage
# estimated them, on M5, rather than at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The repair reads the parasitics that extract.tcl took from this layout in
# a session of its own. ASAP7 has one set of rules, so both corners read the
# same file. The repair estimates new nets from placement, and the SPEF
# gives every routed net.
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
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set masters {}
set wiring  {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set wiring  [$inst getName] [connections $inst]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# ----------------------------------------------------------------------------
# Clock balance on extracted parasitics
# ----------------------------------------------------------------------------

set eco_clock_part remove
source [file dirname [info script]]/eco_clock.tcl

# The incremental global route starts from the routed database's guides,
# so that it sees every later change and routes only the nets that change.
# Run a09's first ECOs cleared the guides first, because a08's repair
# stopped with RSZ-0074 on incomplete global routes; the router then worked
# on the whole die (46 GB, over 10,000 violations in its first pass). A
# leaf buffer or clock gate that lost chain buffers above has its clock
# input taken off its net and put back, so that the incremental route sees
# that net change.
global_route -start_incremental
foreach iterm $eco_clock_merged {
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

set eco_clock_part delay
source [file dirname [info script]]/eco_clock.tcl

# Slew and capacitance are repaired first, on the extracted wires, which
# read heavier than the global route estimates that the drivers were sized
# on (run a09: 573 pins over Liberty's slew limit at SS). In run a08,
# repair_design stopped with RSZ-0074 ("Failed to build tree from global
# routes") while the resizer read global route parasitics. Here it reads
# the SPEF and placement estimates for new nets. Should it stop all the
# same, the stop is written into the stage's report and the timing repair
# goes on.
set design_repair "slew and capacitance repaired on extracted parasitics"
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
  set design_repair "repair_design stopped: [string map [list \n { }] $message]"
  puts "eco: $design_repair"
}

# Setup is repaired with every move of the resizer, pin swaps included.
# Until run a12 it was repaired by threshold voltage swaps only, so that
# only the changed nets would need a new route. Run a12's route of them
# still worked on the whole die and stalled at about 7,000 markers, so
# eco_route.tcl now routes the whole layout again from its guides, and
# sizing costs no more route time.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 2
set after [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# A cell whose master differs only in its flavor keeps its place and pins.
# A new or resized cell may move. A cell whose pins now meet other nets,
# such as the load of a new buffer, keeps its place.
set changed {}
set rewired {}
set swapped 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set known  [dict exists $masters $name]
  if {$known && [regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} {
    if {[dict get $masters $name] ne $master} {
      incr swapped
    }
    if {[dict get $wiring $name] ne [connections $inst]} {
      lappend rewired $inst
    }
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
puts "eco: $swapped flavor swaps, [llength $changed] new or resized cells, [llength $rewired] cells on new nets"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Repaired database
# ----------------------------------------------------------------------------

# The repaired placement, with the global routes of the changed nets in
# place, is routed by eco_route.tcl in a session of its own, so that the
# route can start again from here.
write_db $build/8_eco_placed.odb

set summary [open $build/reports/8_eco_repair.rpt w]
# The figure after repair reads extracted parasitics on unchanged nets and
# estimates on new ones; finish.tcl extracts the whole layout again.
puts $summary [format "before repair setup wns %7.1f ps, hold wns %7.1f ps (extracted parasitics)" {*}$before]
puts $summary [format "after repair  setup wns %7.1f ps, hold wns %7.1f ps (before routing)" {*}$after]
puts $summary $eco_clock_summary
puts $summary $design_repair
puts $summary [format "flavor swaps %d, other changed cells %d, rewired cells %d" $swapped [llength $changed] [llength $rewired]]
close $summary
puts [exec cat $build/reports/8_eco_repair.rpt]
