# ============================================================================
# mode_sdc.tcl
# One mode's constraints, resolved on the final layout
# ============================================================================

source [file dirname [info script]]/setup.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

set mode     $::env(MODE)
set views    $::env(VIEWS)
set revision $::env(REVISION)
set final    $build/final

read_libraries
read_db $final/final.odb

# The committed SDC takes its port delays from the mean clock arrival of
# this layout, through procedures that the integration does not have. It is
# read on the extracted layout at SS and written back as plain commands.
read_spef $final/final.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set sdc $views/${revision}_$mode.sdc
write_sdc -no_timestamp -digits 3 $sdc

set file [open $sdc]
set text [read $file]
close $file
foreach clock {clk_core clk_ring} {
  if {![regexp "create_clock -name $clock " $text]} {
    fail "$sdc does not create $clock"
  }
}
puts "mode_sdc: $mode, [file size $sdc] bytes"
