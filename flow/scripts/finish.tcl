# ============================================================================
# finish.tcl
# Fill, final views and the GDS stream
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sta_procs.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

read_two_corners

# The swap stage's database is the input. FINISH_INPUT names another routed
# database, so that a run can stream the detailed route before its ECO.
set input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$build/8_eco_swap.odb"}]
puts "finish: reading $input"
read_db $input

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers in every flavor of the library, so that every row is filled
# to its ends.
set fillers {}
foreach flavor $flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches.
set final $build/final
file mkdir $final
write_db      $build/9_final.odb
write_db      $final/final.odb
write_def     $final/final.def
write_verilog $final/final.v

# The picture shows the signal routing over the macros, without the grid.
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build/9_final.png

# ----------------------------------------------------------------------------
# GDS stream
# ----------------------------------------------------------------------------

# The layer map's LEF paths count from the DEF's folder, so the technology
# file is written for that folder. A GDS streamed with LEF paths that do
# not resolve loses its vias with only a warning.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template      $platform/KLayout/asap7.lyt \
  --output        $final/final.lyt \
  --lef-files     {*}$lef_files \
  --reference-dir $final

set gds_files {}
foreach flavor $flavors {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}

# The fakeram ships no layout, so its cell stays empty in the GDS.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set stream [open $final/stream.log w]
set status [catch {
  exec klayout -zz \
    -rd design_name=icicle_hrr \
    -rd in_def=$final/final.def \
    -rd in_files=[join $gds_files " "] \
    -rd seal_file= \
    -rd out_file=$final/final.gds \
    -rd tech_file=$final/final.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ $stream 2>@ $stream
} message]
close $stream
puts [exec cat $final/stream.log]
if {$status} {
  fail "GDS stream failed: $message"
}
set stream_log [exec cat $final/stream.log]
if {[string match "*ERROR*" $stream_log] || [string match "*not found*" $stream_log]} {
  fail "GDS stream reported errors, see $final/stream.log"
}

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

read_clocked_sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final/final.spef
}

file mkdir $build/reports
set summary [open $build/reports/9_final_summary.rpt w]
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -fields {slew cap fanout} -digits 1 > $build/reports/9_final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -fields {slew cap fanout} -digits 1 > $build/reports/9_final_hold_$corner.rpt
  set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -corner $corner] {sta::time_sta_ui [$path slack]}]]
  set hold  [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -corner $corner] {sta::time_sta_ui [$path slack]}]]
  puts $summary [format "%-5s setup wns %7.1f ps, hold wns %7.1f ps" $corner $setup $hold]
}
puts $summary [format "setup tns %.1f ps, hold tns %.1f ps" \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
report_clock_skew > $build/reports/9_final_clock.rpt
puts [exec cat $build/reports/9_final_summary.rpt]
