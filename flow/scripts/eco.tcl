# ============================================================================
# eco.tcl
# Timing and clock repair of the routed layout
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sta_procs.tcl
source [file dirname [info script]]/clock_cells.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The typical corner is loaded for the clock pin slew limit, which the
# specification states at typical.
read_corners {slow typ fast}

read_db $build/8_route.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# State before the repair
# ----------------------------------------------------------------------------

# A net keeps its wires only if its pins, their cells' places and the
# cells' footprints are unchanged. A swap between flavors keeps the
# footprint and the pins, so it keeps the wires.
proc base_master {name} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $name {}]
}
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items [list [$inst getName] [[$iterm getMTerm] getName] \
      [base_master [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend items [list [$bterm getName]]
  }
  return [lsort $items]
}
proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

set signatures {}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [base_master [[$inst getMaster] getName]] [$inst getLocation]]
}

# Every cell is locked through the repair and legalization, so that only
# new and resized cells move.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# ----------------------------------------------------------------------------
# Markers of the detailed route
# ----------------------------------------------------------------------------

# Each marker is a "violation type:" line, a "srcs:" line whose sources
# read net:NAME, inst:NAME or obs:..., and a "bbox =" line. A marker that
# names no signal net cannot be kept clear of and fails, and so does any
# other line. The router writes an empty report for a clean route (runs
# a09 and a11), which gives no keep-out. A missing report fails, as it
# does in route.tcl.
set report $build/reports/8_route_drc.rpt
if {![file exists $report]} {
  fail "the detailed route's marker report $report is missing"
}
set file [open $report]
set lines [split [read $file] \n]
close $file

set type ""
set marker_count 0
set source_count 0
set keep_outs {}
set keep_out_halo 20.0
foreach line $lines {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
    incr marker_count
    continue
  }
  if {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
    incr source_count
    set found 0
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "marker source $source is not a net of the database"
      }
      if {[signal_net $net]} {
        set found 1
      }
    }
    if {!$found} {
      fail "a $type marker names no signal net ($sources)"
    }
    continue
  }
  # The box in um becomes a keep-out 20 um larger on each side, in
  # database units.
  if {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
    lappend keep_outs [list \
      [expr {round(($x1 - $keep_out_halo) * $dbu)}] [expr {round(($y1 - $keep_out_halo) * $dbu)}] \
      [expr {round(($x2 + $keep_out_halo) * $dbu)}] [expr {round(($y2 + $keep_out_halo) * $dbu)}]]
    continue
  }
  fail "unreadable line in $report: $line"
}
if {$source_count != $marker_count || [llength $keep_outs] != $marker_count} {
  fail "read $source_count source lines and [llength $keep_outs] boxes for $marker_count markers in $report"
}
puts "eco: $marker_count markers in $report"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Within 20 um of each marker every net and cell is dont_touch for the
# repair, and a placement blockage keeps new and moved cells out while they
# are legalized, so that no wire there is routed again and the marker stays
# as the route left it. Rerouting a marker's region with the other wires
# held did not end clean where the marker lay in a pile of hold buffers
# (run a16: trials t13a and t13b kept 2 and over 2,000 markers, trial t14
# about 400 after 15 passes). A net's extent is read as the box of its
# pins' cells and ports, which its wires fill but for detours.
set keep_out_nets {}
set keep_out_cells {}
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    continue
  }
  set nx1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set ny1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set nx2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set ny2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2
    if {$nx1 < $x2 && $x1 < $nx2 && $ny1 < $y2 && $y1 < $ny2} {
      $net setDoNotTouch 1
      lappend keep_out_nets [$net getName]
      break
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      $inst setDoNotTouch 1
      lappend keep_out_cells [$inst getName]
      break
    }
  }
}
puts "eco: [llength $keep_outs] keep-outs: [llength $keep_out_nets] nets and [llength $keep_out_cells] cells dont_touch"

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

read_clocked_sdc
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ASAP7 has one set of extraction rules, which serves every corner. New
# nets are estimated from placement.
proc load_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow typ fast} {
    read_spef -corner $corner $::build/8_route.spef
  }
}
load_parasitics

file mkdir $build/reports
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 10 > $build/reports/8_eco_before_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -format end -group_path_count 10 > $build/reports/8_eco_before_hold_$corner.rpt
}
set before [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "eco: before repair setup wns %.1f ps, hold wns %.1f ps" {*}$before]

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# A clock net with a register clock pin over 55 ps at its worst corner has
# its driver moved halfway to its loads' centre when it stands over 15 um
# from it, and otherwise swapped for the next stronger buffer. The wire,
# not the buffer, sets the slew of a distant leaf (run a15: 67.7 ps at
# typical on six registers of bin 0's egress entries, about 45 um from
# their leaf buffer), and halving the wire quarters its delay.
set clock_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set clock_limit 55.0
set clock_distance 15.0

proc worst_slew {pin} {
  return [get_property $pin slew_max]
}

# Register clock pins, the SRAMs' left out: their slew stays within the
# limit at typical (run a15), and their clock drivers set their lead.
proc register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    if {[[[$pin instance] liberty_cell] name] ne "fakeram7_64x256"} {
      lappend pins $pin
    }
  }
  return $pins
}
set clock_sinks [register_clock_pins]
set clock_moves {}
set clock_swaps {}
set clock_over 0
set drivers {}
foreach pin $clock_sinks {
  if {[worst_slew $pin] <= $clock_limit} {
    continue
  }
  incr clock_over
  set driver [net_driver [get_nets -of_objects $pin]]
  if {$driver ne "" && [$driver instance] ne "NULL"} {
    set inst [[sta::sta_to_db_inst [$driver instance]] getName]
    if {[lsearch -exact $drivers $inst] < 0} {
      lappend drivers $inst
    }
  }
}
puts "eco: $clock_over register clock pins over $clock_limit ps, on [llength $drivers] clock nets"
foreach name $drivers {
  set inst   [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size flavor]} {
    puts "eco: clock driver $name is a $master, left as it is"
    continue
  }
  # Centre of the loads, from their cells' boxes.
  set out [$inst findITerm Y]
  set sx 0
  set sy 0
  set loads 0
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cx [expr {$sx / $loads}]
  set cy [expr {$sy / $loads}]
  set distance [expr {hypot($cx - $x, $cy - $y) / $dbu}]
  if {$distance > $clock_distance} {
    set nx [expr {($x + $cx) / 2 - [$box getDX] / 2}]
    set ny [expr {($y + $cy) / 2 - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    $inst setLocation $nx $ny
    lappend clock_moves [format "%s moved %.1f um towards its %d loads (%.1f um away)" $name [expr {$distance / 2}] $loads $distance]
    continue
  }
  set step [lsearch -exact $clock_ladder $size]
  if {$step < 0 || $step + 1 >= [llength $clock_ladder]} {
    puts "eco: clock driver $name is already a $master"
    continue
  }
  set stronger [lindex $clock_ladder [expr {$step + 1}]]_ASAP7_75t_$flavor
  set new_master [[ord::get_db] findMaster $stronger]
  if {$new_master eq "NULL"} {
    fail "no master $stronger for clock driver $name"
  }
  $inst swapMaster $new_master
  lappend clock_swaps "$name $master -> $stronger"
}

# The estimator does not follow moves and swaps made on the database
# (repair_design then stops with EST-0104, inconsistent parasitics state),
# so the parasitics are loaded again after them, before the resizer runs.
# The changed clock nets keep their extracted parasitics until the route.
if {[llength $clock_moves] + [llength $clock_swaps] > 0} {
  load_parasitics
}

# ----------------------------------------------------------------------------
# Clock skew and SRAM lead at FF
# ----------------------------------------------------------------------------

# A clock pin's arrival at FF is the fast corner's early arrival scaled by
# the SDC's derates (1.05 against 0.95), which gives the late arrival that
# make check-clock reads, and at SS the slow corner's late arrival. These
# serve the SRAM leads below; the leaves are trimmed after them on arrivals
# read in one-corner sessions.
proc ff_arrival {pin} {
  return [expr {[get_property $pin arrival_min_rise] * 1.05 / 0.95}]
}
proc ss_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc loads_of {pin} {
  return [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
}

set ff_arrivals {}
set ss_sum 0.0
set ff_sum 0.0
set clk_core_pins [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock == 1"]
set core_registers {}
foreach pin $clk_core_pins {
  if {[[[$pin instance] liberty_cell] name] eq "fakeram7_64x256"} {
    continue
  }
  lappend core_registers $pin
  set ff [ff_arrival $pin]
  lappend ff_arrivals $ff
  set ff_sum [expr {$ff_sum + $ff}]
  set ss_sum [expr {$ss_sum + [ss_arrival $pin]}]
}
set count [llength $core_registers]
set ff_median [lindex [lsort -real $ff_arrivals] [expr {$count / 2}]]
set ff_mean [expr {$ff_sum / $count}]
set ss_mean [expr {$ss_sum / $count}]
puts [format "eco: clk_core registers %d, FF median %.1f ps, mean %.1f ps, latest %.1f ps; SS mean %.1f ps" \
  $count $ff_median $ff_mean [tcl::mathfunc::max {*}$ff_arrivals] $ss_mean]

set clock_removed {}
set clock_removed_names {}

# An SRAM that leads the registers' mean by under 11 ps at FF loses the
# slowest buffer that drives only its branch, if the lead then stays
# within 55 ps at FF and 85 ps at SS. The lead read here runs about 4 ps
# under make check-clock's, whose limit is 15 ps (run a15: bin 0 at 10.5
# against 13.1, bin 4 at 13.5 against 17.2). A threshold of 20 ps (trial
# t15) removed the buffers above bins 0, 4 and 7, and the hold repair then
# piled about 250 hold buffers round (150, 150) um, where 39 of the route's
# 74 markers lay after ten passes.
foreach inst [get_cells -filter "ref_name == fakeram7_64x256" *] {
  set pin [get_pins [get_full_name $inst]/clk]
  set ff_lead [expr {$ff_mean - [ff_arrival $pin]}]
  set ss_lead [expr {$ss_mean - [ss_arrival $pin]}]
  if {$ff_lead >= 11.0} {
    continue
  }
  set delays {}
  foreach link [clock_chain $pin] {
    lassign $link buffer input output
    if {[loads_of $output] != 1} {
      break
    }
    if {[string match "BUF*" [[$buffer liberty_cell] name]]} {
      lappend delays [list [get_full_name $buffer] \
        [expr {[ff_arrival $output] - [ff_arrival $input]}] [expr {[ss_arrival $output] - [ss_arrival $input]}]]
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $delays] {
    lassign $entry name ff_delay ss_delay
    if {$ff_lead + $ff_delay <= 55.0 && $ss_lead + $ss_delay <= 85.0} {
      lappend clock_removed [format "%s (%.1f ps at FF, above %s, which led by %.1f ps at FF and %.1f at SS)" \
        $name $ff_delay [get_full_name $inst] $ff_lead $ss_lead]
      lappend clock_removed_names $name
      break
    }
  }
}
# remove_buffers strips every buffer when given no instance, so it is
# called only with named ones.
if {[llength $clock_removed_names] > 0} {
  remove_buffers {*}[lmap name $clock_removed_names {get_cells $name}]
}
foreach entry $clock_removed {
  puts "eco: clock buffer removed: $entry"
}

# Leaf trim on the extracted route. The global route stage trims the
# leaves on one global route, but the router lays the clock wires of the
# next one differently, and a leaf's arrival moved by up to 10 ps between
# two global routes of the same database (runs a31 and a32), which left
# skew at FF at 49.2 ps against the specification's 45 (run a31). Here the
# leaves' arrivals at SS and FF come from one-corner sessions on this
# extraction (leaf_offsets.tcl, run by the Makefile ahead of this stage),
# which are the wires that sign-off reads. With several corners loaded in
# one session the fast corner's clock arrivals on long branches read up to
# 22 ps off (run a25), so this session's own arrivals are not used for it.
#
# The trim works on subtrees, not leaves. In run a34 the global route
# stage's rule, one delay buffer at each leaf over 12 ps early, gave 261
# leaves a buffer, and the leaves beside them under the same clock gate,
# which kept a BUFx16f input in place of a BUFx2's on their parent's net,
# came about 10 ps earlier than before (bin 1's egress entry 0 from -11.8
# to -22.1 ps at FF); skew at FF went only from 61.3 to 56.8 ps. Late
# leaves of ingress lane 1's record gate (+6 to +34 ps) kept their
# delay buffer above the gate, because not every leaf under it was late.
# So, with each leaf's offset from the registers' mean at FF and SS:
#  - for each leaf over trim_late ps late at FF, latest first, the nearest
#    delay buffer above it (clk_delay or clk_trim) is removed if no leaf
#    under it then comes more than trim_early ps early at FF or
#    trim_ss_early ps at SS;
#  - for each leaf over trim_early ps early at FF, earliest first, one
#    delay buffer goes in at the input of the highest clock cell above it
#    whose every leaf then stays within trim_early ps late at FF and
#    trim_ss_late ps at SS, so that a whole gate's subtree moves together
#    and no parent net loses load.
# A BUFx2 gives about ff_step ps at FF and ss_step ps at SS; offsets are
# updated by these steps as the plan is made.
if {[llength $clock_removed_names] > 0} {
  load_parasitics
}
set delay_cell    BUFx2_ASAP7_75t_L
set ff_step       11.0
set ss_step       21.0
set trim_early    12.0
set trim_late     18.0
set trim_ss_late  30.0
set trim_ss_early 35.0

set ss_offsets [read_offsets $build/reports/8_route_leaves_SS.txt]
set ff_offsets [read_offsets $build/reports/8_route_leaves_FF.txt]

# Clock cells from each leaf up to the port, and the leaves under each.
set chains {}
set below  {}
dict for {leaf offset} $ff_offsets {
  if {![dict exists $ss_offsets $leaf]} {
    fail "leaf $leaf read at FF but not at SS"
  }
  set inst [$block findInst $leaf]
  if {$inst eq "NULL"} {
    fail "leaf $leaf not in the database"
  }
  set chain {}
  while {$inst ne ""} {
    lappend chain [$inst getName]
    dict lappend below [$inst getName] $leaf
    set inst [clock_cell_above $inst]
  }
  dict set chains $leaf $chain
}

# Whether every leaf under a cell stays within the limits once the cell's
# subtree moves by dff ps at FF and dss ps at SS: later, within trim_early
# at FF and trim_ss_late at SS; earlier, within trim_early at FF and
# trim_ss_early at SS.
proc subtree_fits {cell dff dss} {
  foreach leaf [dict get $::below $cell] {
    set ff [expr {[dict get $::ff_offsets $leaf] + $dff}]
    set ss [expr {[dict get $::ss_offsets $leaf] + $dss}]
    if {$dff > 0 && ($ff > $::trim_early || $ss > $::trim_ss_late)} {
      return 0
    }
    if {$dff < 0 && ($ff < -$::trim_early || $ss < -$::trim_ss_early)} {
      return 0
    }
  }
  return 1
}
proc shift_subtree {cell dff dss} {
  foreach leaf [dict get $::below $cell] {
    dict set ::ff_offsets $leaf [expr {[dict get $::ff_offsets $leaf] + $dff}]
    dict set ::ss_offsets $leaf [expr {[dict get $::ss_offsets $leaf] + $dss}]
  }
}

set removals {}
set late_leaves 0
foreach leaf [lsort -command {apply {{a b} {
    expr {[dict get $::ff_offsets $b] > [dict get $::ff_offsets $a] ? 1 : -1}}}} [dict keys $ff_offsets]] {
  if {[dict get $ff_offsets $leaf] <= $trim_late} {
    continue
  }
  incr late_leaves
  foreach cell [lrange [dict get $chains $leaf] 1 end] {
    if {![regexp {^clk_(delay|trim)} $cell] || [dict exists $removals $cell]} {
      continue
    }
    if {[subtree_fits $cell -$ff_step -$ss_step]} {
      dict set removals $cell 1
      shift_subtree $cell -$ff_step -$ss_step
    }
    break
  }
}

# Two passes, so that a leaf over 23 ps early can take two buffers.
set insertions {}
set early_leaves {}
foreach pass {1 2} {
  foreach leaf [lsort -command {apply {{a b} {
      expr {[dict get $::ff_offsets $a] > [dict get $::ff_offsets $b] ? 1 : -1}}}} [dict keys $ff_offsets]] {
    if {[dict get $ff_offsets $leaf] >= -$trim_early} {
      continue
    }
    dict set early_leaves $leaf 1
    set target ""
    foreach cell [dict get $chains $leaf] {
      if {[dict exists $removals $cell] || ![subtree_fits $cell $ff_step $ss_step]} {
        break
      }
      set target $cell
    }
    if {$target ne ""} {
      dict incr insertions $target
      shift_subtree $target $ff_step $ss_step
    }
  }
}

# The estimator does not follow a clock buffer removed from the database
# while it holds parasitics, and the next insert_buffer then stops with
# EST-0104 (run a33, and a trial of this stage on run a15's route), so the
# parasitics are estimated again between the removals and the insertions.
dict for {name flag} $removals {
  remove_clock_buffer [$block findInst $name]
}
estimate_parasitics -placement
set added 0
dict for {name count} $insertions {
  for {set k 0} {$k < $count} {incr k} {
    set inst  [$block findInst $name]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    lassign [$input getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_trim -net_name clk_trim_net
    incr added
  }
}
set removed [dict size $removals]
set ff_left [dict values $ff_offsets]
set trim_summary [format "%d leaves early and %d late at FF, %d delay buffers added above %d cells, %d removed; planned leaf offsets at FF %.1f to %.1f ps" \
  [dict size $early_leaves] $late_leaves $added [dict size $insertions] $removed \
  [tcl::mathfunc::min {*}$ff_left] [tcl::mathfunc::max {*}$ff_left]]
puts "eco: clock trim, $trim_summary"
load_parasitics

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and capacitance are repaired with no margin, and setup below by
# sizing, threshold voltage and pin swaps only, so that few nets need a new
# route. A trial with a 10% margin and every setup move (trial t12) changed
# 1,273 cells and 2,641 nets, among them long crossbar nets split by new
# buffers, and its route with the other wires held still had 1,113
# markers after ten passes. repair_design must run before the swaps even
# with nothing to mend: without it the first swap crashed in the global
# router's callback (GlobalRouter::addDirtyNet, signal 11), for a cause not
# traced.
# The repair's buffers are BUFx10 at most: in run a34 it put 27 BUFx16f
# and BUFx12f into the crossbar between (115, 78) and (150, 110) um, where
# the ECO route then kept 505 of its 544 markers.
#
# A buffer that drives a net over the slew limit is first sized up in
# place, to the smallest size that brings every pin of its net within the
# limit, BUFx10 at most, so that the net keeps its loads and its route can
# follow the old one. In run a37 the repair put one BUFx10 into a crossbar
# select net of nine loads, and the new net's route kept 196 of the ECO
# route's 227 markers, in the crossbar between (110, 80) and (150, 90) um.
set slew_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10}
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string match "*VIOLATED*" $line]} {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin limit slew]} {
        fail "unreadable slew line: $line"
      }
      dict set pins $pin $limit
    }
  }
  return $pins
}
set slew_sized {}
dict for {name limit} [slew_violators] {
  if {[llength [get_pins -quiet $name]] != 1} {
    puts "eco: slew pin $name not found by name, left to repair_design"
    continue
  }
  set driver [net_driver [get_nets -of_objects [get_pins $name]]]
  if {$driver eq "" || [$driver instance] eq "NULL"} {
    continue
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  set inst_name [$inst getName]
  if {[dict exists $slew_sized $inst_name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size flavor]} {
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
  set start [lsearch -exact $slew_ladder $size]
  if {$start < 0 || $start == [llength $slew_ladder] - 1} {
    continue
  }
  set worst 0
  foreach bigger [lrange $slew_ladder [expr {$start + 1}] end] {
    replace_cell [get_cells $inst_name] ${bigger}_ASAP7_75t_$flavor
    set worst 0
    foreach load $loads {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst <= $limit} {
      break
    }
  }
  dict set slew_sized $inst_name "$master to [[$inst getMaster] getName], worst load slew [format %.1f $worst] ps"
  puts "eco: slew driver $inst_name sized from [dict get $slew_sized $inst_name]"
}
# As after the clock swaps, the estimator does not follow replace_cell
# (repair_design stopped with EST-0104 in run a37's ECO stage).
if {[dict size $slew_sized] > 0} {
  load_parasitics
}

set large_buffers [get_lib_cells {BUFx12*_ASAP7_75t_* BUFx16f_ASAP7_75t_* BUFx24_ASAP7_75t_*}]
set_dont_use $large_buffers
set design_repair "slew and capacitance repaired on extracted parasitics, no margin, buffers up to BUFx10"
if {[catch {repair_design -slew_margin 0 -cap_margin 0} message]} {
  set design_repair "repair_design stopped: [string map [list \n { }] $message]"
  puts "eco: $design_repair"
}
unset_dont_use $large_buffers

# The margins cover the new and moved nets, whose wires are estimated here
# and routed later. On unchanged nets sign-off reads the same slack as the
# extraction read here (run a15: setup -51.3 ps at SS, hold -8.9 ps at FF).
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 4
set after [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "eco: after repair setup wns %.1f ps, hold wns %.1f ps" {*}$after]

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

set unlocked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [base_master [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  incr unlocked
}
set blockages {}
foreach keep_out $keep_outs {
  lappend blockages [odb::dbBlockage_create $block {*}$keep_out]
}
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# Clock buffers removed above may have stood in a keep-out, so the names
# are looked up again.
foreach name $keep_out_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
foreach name $keep_out_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
check_placement

set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [list [base_master [[$inst getMaster] getName]] [$inst getLocation]]} {
    lappend cells $name
  }
}
puts "eco: $unlocked new or resized cells, [llength $cells] new, resized or moved after legalization"

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# Nets whose pins, cells or places changed, and new nets.
set routes {}
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    dict set routes $name changed
  }
}

# Their old wires. The nets to route carry no non-default rule: a clock
# net with the tree builder's double spacing stopped the global router with
# GRT-0183 (heap underflow in 3D maze routing, runs a20 and a33) when it
# was routed again alone, and the ECO route starts with a global route of
# its nets.
set cleared 0
set rules_off 0
foreach name [dict keys $routes] {
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules_off
  }
}
puts "eco: [dict size $routes] nets to route, wires removed from $cleared, non-default rule taken off $rules_off"

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db  $build/8_eco_placed.odb
write_def $build/8_eco_placed.def

set file [open $build/8_eco_nets.txt w]
foreach name [lsort [dict keys $routes]] {
  puts $file $name
}
close $file
set file [open $build/8_eco_cells.txt w]
foreach name [lsort $cells] {
  puts $file $name
}
close $file

set summary [open $build/reports/8_eco_repair.rpt w]
puts $summary [format "before repair setup wns %7.1f ps, hold wns %7.1f ps (extracted parasitics)" {*}$before]
puts $summary [format "after repair  setup wns %7.1f ps, hold wns %7.1f ps (new nets estimated, before routing)" {*}$after]
puts $summary [format "register clock pins over %.0f ps at the worst corner %d; clock drivers moved %d, swapped %d" \
  $clock_limit $clock_over [llength $clock_moves] [llength $clock_swaps]]
foreach change [concat $clock_moves $clock_swaps] {
  puts $summary "  $change"
}
puts $summary [format "clock buffers removed for SRAM lead at FF %d" [llength $clock_removed]]
foreach change $clock_removed {
  puts $summary "  $change"
}
puts $summary "clock trim on the extracted route: $trim_summary"
puts $summary [format "keep-outs round the detailed route's %d markers: %d nets and %d cells dont_touch" \
  $marker_count [llength $keep_out_nets] [llength $keep_out_cells]]
puts $summary "slew drivers sized in place [dict size $slew_sized]"
dict for {name text} $slew_sized {
  puts $summary "  $name $text"
}
puts $summary $design_repair
puts $summary [format "new or resized cells %d, new, resized or moved after legalization %d" $unlocked [llength $cells]]
puts $summary [format "nets to route %d, of which %d clock nets without their non-default rule" [dict size $routes] $rules_off]
close $summary
puts [exec cat $build/reports/8_eco_repair.rpt]
