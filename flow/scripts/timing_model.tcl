# ============================================================================
# timing_model.tcl
# Liberty timing model of the final layout at one corner
# ============================================================================

source [file dirname [info script]]/setup.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

set corner   $::env(CORNER)
set views    $::env(VIEWS)
set revision $::env(REVISION)
set final    $build/final

# One corner per session. With several loaded, OpenSTA gives every corner's
# model the slow clock-to-output, which hides hold misses at the top.
suppress_message STA 1212
foreach file $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}

read_db $final/final.odb

# The model SDC is the functional one without a driving cell on the clock
# ports, because write_timing_model counts that cell into every arc. The
# parasitics go in first: read after the SDC, whose port delays time the
# layout, they left the clock-to-output at SS 7 ps short.
read_spef $final/final.spef
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set library ${revision}_$corner
set model   $views/$library.lib
write_timing_model -library_name $library -cell_name icicle_hrr $model

set file [open $model]
set text [read $file]
close $file
if {![regexp {cell *\(\s*"?icicle_hrr"?\s*\)} $text]} {
  fail "$model holds no cell icicle_hrr"
}
set arcs [regexp -all {related_pin} $text]
if {$arcs == 0} {
  fail "$model holds no timing arc"
}
puts "timing_model: $library, $arcs arcs, [file size $model] bytes"
