# ============================================================================
# groute.tcl
# Global route, timing repair on its parasitics, and antenna check
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sta_procs.tcl
source [file dirname [info script]]/clock_cells.tcl
source [file dirname [info script]]/hold_classes.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

read_two_corners

read_db $build/6_cts.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_clocked_sdc
set_dont_use $dont_use_cells

# M8 and M9 carry the grid only.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

file mkdir $build/reports
set congestion $build/reports/7_groute_congestion.rpt

# global_route stops on overflow by itself. The report is written only
# where some remains, so its presence is checked as well.
proc route_globally {args} {
  file delete $::congestion
  global_route -congestion_report_file $::congestion {*}$args
  if {[file exists $::congestion] && [file size $::congestion] > 0} {
    fail "global route left overflow, see $::congestion"
  }
}

# ----------------------------------------------------------------------------
# Leaf trim
# ----------------------------------------------------------------------------

# The leaves' arrivals at SS and FF come from leaf_offsets.tcl, run by the
# Makefile on the tree stage's database ahead of this stage. The limits
# keep a leaf within 12 ps of the mean at FF where a buffer can, against
# the specification's 45 ps of skew at FF, and within 30 ps at SS, against
# 80 (clock_cells.tcl).
set stage         groute
set delay_cell    BUFx2_ASAP7_75t_L
set delay_step    21.0
set trim_early    12.0
set trim_late     18.0
set trim_ss_late  30.0
set trim_ss_early 35.0
# The trim comes ahead of the first route: inserted after it, the first
# delay buffer stopped OpenROAD with signal 8 in the legalizer (run a30).
trim_leaves $build/reports/6_cts_leaves_SS.txt $build/reports/6_cts_leaves_FF.txt
detailed_placement

route_globally -verbose
estimate_parasitics -global_routing

proc report_stage {tag} {
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format end -group_path_count 10 > $::build/reports/7_groute_${tag}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -format end -group_path_count 10 > $::build/reports/7_groute_${tag}_hold_$corner.rpt
  }
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
set before [report_stage before_repair]

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

# Setup at SS reads worse here than after the tree (run a03: -1.2 ps after
# the tree, -49.9 ps after global route), so it is repaired again. After
# each repair the moved and new cells are legalized and only their nets
# are routed again, as the flow's own global route stage does. A whole new
# route after each repair moved the clock nets as well: in run a29 one
# scan hop met hold (+2.0 ps) in the last repair and missed it by 19.2 ps
# once everything was routed again, behind a clock wire whose stage took
# 58.7 ps at FF. The resizer routes the nets that it changes on global
# route parasitics itself; the repair on placement parasitics is opened
# with begin_changes so that the router follows its changes.
proc begin_changes {} {
  global_route -start_incremental
}

proc route_again {{started 0}} {
  if {!$started} {
    global_route -start_incremental
  }
  detailed_placement
  file delete $::congestion
  global_route -end_incremental -congestion_report_file $::congestion
  if {[file exists $::congestion] && [file size $::congestion] > 0} {
    fail "global route left overflow, see $::congestion"
  }
  estimate_parasitics -global_routing
}


# ----------------------------------------------------------------------------
# Design and timing repair
# ----------------------------------------------------------------------------

# Slew and capacitance get a margin, because extracted wires are heavier
# than these estimates. In the crossbar they load their drivers about twice
# as much (run a34: 216 ps here, 413.7 ps on the route's extraction, against
# the 320 ps limit), so slew first gets half the limit as margin. That pass
# reads placement parasitics, because on global route parasitics the router
# ran again for every buffer and the pass had not ended after 20 minutes
# (run a37). The pass on global route parasitics then takes the rest.
estimate_parasitics -placement
begin_changes
repair_design -slew_margin 50 -cap_margin 20
route_again 1

set slew_margin 20
repair_design -slew_margin $slew_margin -cap_margin 20
route_again
repair_timing -setup -setup_margin 5
route_again

# Hold is repaired on placement parasitics, because on global route
# parasitics every buffer ran the router again (run a07). Hold paths are
# short, so the estimate serves them. The setup check of each buffer then
# reads the same estimate, which in run a09 let eight hold buffers onto the
# AXI4 error counters' increment and took setup from -27.7 to -110.1 ps.
# With 60 ps of setup slack required on that estimate, run a25 still put
# two HB2xp67 (137 ps at SS) on egr_ready[1] ahead of an egress gate's
# enable, which had 103 ps without them on global route parasitics, so a
# buffer must now leave 100 ps. What this pass leaves goes to the second
# pass below, which reads the global route.
estimate_parasitics -placement
begin_changes
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin 100
set_dont_use $delay_cells
puts "groute: hold buffers by class: [hold_buffer_classes]"
route_again 1

# What the placement estimate misses is repaired once more on global route
# parasitics, with the router run again only once (run a19: -30.1 ps at FF
# and 1,261 ps in all after the pass above, on scan hops and spill
# writer responses).
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2 -setup_margin 20
set_dont_use $delay_cells
puts "groute: hold buffers by class after the second pass: [hold_buffer_classes]"
route_again

# The setup and hold repairs leave slew violations of their own (run a34:
# 384 ps at u_spill_rd.refill_word[45]/D on this stage's result), so the
# design is repaired once more, and hold after it on the same parasitics.
repair_design -slew_margin $slew_margin -cap_margin 20
route_again
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2 -setup_margin 20
set_dont_use $delay_cells
route_again
check_placement

set after [report_stage after_repair]

# The worst paths in full, with the clock paths, since the enables of clock
# gates and the SRAM inputs are timed against clocks that differ from the
# registers' (run records quote these).
foreach corner {slow fast} {
  report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -corner $corner -group_path_count 5 \
    -path_group clk_core -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $build/reports/7_groute_paths_$corner.rpt
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the library no diode,
# so the check is run to prove it finds nothing.
set antennas [check_antennas -report_file $build/reports/7_groute_antenna.rpt]

# The clock cells, held since the tree, may move again in the ECO.
set_placement_status [clock_cells] PLACED
write_db $build/7_groute.odb

set summary [open $build/reports/7_groute_summary.rpt w]
foreach {tag values} [list before_repair $before after_repair $after] {
  lassign $values setup hold setup_tns hold_tns
  puts $summary [format "%-13s setup wns %7.1f ps, hold wns %7.1f ps, setup tns %9.1f ps, hold tns %9.1f ps" \
    $tag $setup $hold $setup_tns $hold_tns]
}
puts $summary [format "slew_violations %d" [sta::max_slew_violation_count]]
puts $summary [format "antenna_violations %s" $antennas]
puts $summary [format "instances %d" [llength [$block getInsts]]]
close $summary
puts [exec cat $build/reports/7_groute_summary.rpt]
