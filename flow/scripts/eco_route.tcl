# ============================================================================
# eco_route.tcl
# Route of the ECO nets on the whole database
# ============================================================================

# The ECO stage (eco.tcl) leaves the nets that it changed without wires and
# every other net with its detailed route. This stage routes the whole
# database: the global router routes only the nets without wires, and the
# detailed router keeps each wire that it finds clean and moves others
# only where the new wires need room. Nets named in 8_eco_release.txt lose
# their wires first, too: the Makefile adds a net there when the detailed
# router finds no access point for one of its pins (DRT-1231), which a cell
# moved beside an unchanged one can cause, and runs this stage again.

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

set released {}
foreach name [read_lines $build/8_eco_release.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "released net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend released $name
}
set unrouted [llength [open_nets $block]]
puts "eco_route: [llength $listed] nets listed by the repair, [llength $released] released for pin access, $unrouted nets without a wire"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Congestion is reported, not fatal, since the detailed route decides.
file mkdir $build/reports
global_route -allow_congestion -congestion_report_file $build/reports/8_eco_congestion.rpt -verbose

# The router writes its marker report after every pass
# (8_eco_drc.rpt-N.rpt), so that the markers of a route that is stopped can
# still be placed. A pin without an access point stops the router; its net
# goes into the release list for the next run of this stage (exit code 3).
set drc_report $build/reports/8_eco_drc.rpt
file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 30 -drc_report_iter_step 1} message]} {
  if {[regexp {No access point for (\S+)/([^/\s]+) \(} $message - inst_name pin_name]} {
    # The router may print the name with or without the escapes of the
    # database.
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "no access point for $inst_name/$pin_name, which has no net in the database"
    }
    set name [[$iterm getNet] getName]
    if {$name in $released || $name in $listed} {
      fail "no access point for $inst_name/$pin_name, whose net $name has no wire already"
    }
    set file [open $build/8_eco_release.txt a]
    puts $file $name
    close $file
    puts "eco_route: no access point for $inst_name/$pin_name; net $name released for the next run"
    exit 3
  }
  fail "detailed route stopped: $message"
}
set markers [drc_markers $drc_report]
set open [open_nets $block]

write_db $build/8_eco.odb

set summary [open $build/reports/8_eco_route.rpt w]
puts $summary [format "nets listed by the repair %d, released for pin access %d, without a wire before the route %d" \
  [llength $listed] [llength $released] $unrouted]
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
