# ============================================================================
# eco_merge.tcl
# ECO database from the spliced DEF
# ============================================================================

source [file dirname [info script]]/setup.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $build/8_eco.def
set block [ord::get_db_block]

# The DEF carries no global connection rules, and without them the finish
# stage's global_connect leaves the fillers' supply pins open (ODB-0378 in
# run a16's finish on a copy), so the floorplan stage's rules are set again.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Every signal net of two or more pins needs a wire.
set open_nets {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  incr signal_nets
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}

write_db $build/8_eco.odb

set summary [open $build/reports/8_eco_merge.rpt w]
puts $summary [format "cells %d, signal nets %d, nets of two or more pins without a wire %d" \
  [llength [$block getInsts]] $signal_nets [llength $open_nets]]
close $summary
puts [exec cat $build/reports/8_eco_merge.rpt]
if {[llength $open_nets] > 0} {
  fail "[llength $open_nets] nets have no wire, such as [lrange $open_nets 0 4]"
}
