# ============================================================================
# eco_swap.tcl
# Threshold-voltage swaps on the routed layout, with no new wire
# ============================================================================

# The ECO route's database is timed on its own extraction at SS, TT and
# FF. Cells on the paths that miss a slack target then take another
# threshold-voltage flavor of the same cell: SLVT (SL, the fastest) for
# setup, RVT (R, the slowest) for hold. ASAP7 draws the three flavors of
# a cell with the same size, pins and obstructions, and each swap is
# checked for that first, so that every wire stays as routed and the
# extraction stays true. Only the flavor changes; no cell moves, and no
# net changes.
#
# A swap is kept when it lowers the sum of the misses against the targets
# over every endpoint (setup at every corner and hold at every corner),
# and is undone otherwise. Rounds repeat until nothing misses or a round
# keeps no swap.
#
# The ECO stage's repair is estimated on unrouted new nets; a swap needs
# no route, so the timing read here is the final layout's.
#
# Inputs: $build/8_eco.odb and its extraction $build/8_eco.spef. Outputs:
# $build/8_eco_swap.odb and reports/8_eco_swap.rpt.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sta_procs.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

read_corners {slow typ fast}
read_db $build/8_eco.odb
set block [ord::get_db_block]
set db    [ord::get_db]

read_clocked_sdc
foreach corner {slow typ fast} {
  read_spef -corner $corner $build/8_eco.spef
}

# Targets in ps above zero slack. The timing of a swap is exact on the
# extraction, so the targets cover only rounding and the difference
# between this session's reading of the parasitics and sign-off's.
set setup_target 2.0
set hold_target  2.0
set path_limit   2000

# ----------------------------------------------------------------------------
# Flavors
# ----------------------------------------------------------------------------

proc base_name {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavor]} {
    return ""
  }
  return $base
}
proc flavor_of {master_name} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavor]} {
    return ""
  }
  return $flavor
}

# A master's outline, pins and obstructions, each shape as layer and box.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  lappend shapes [lsort -index 0 $pins]
  # The flavors differ only in their threshold implant (LVTN, RVTN,
  # SLVTN and the P ones), which covers the same box in each; cells of
  # every flavor already abut across the layout.
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "" : [regsub {^(SL|L|R)VT([NP])$} [$layer getName] {VT\2}]}]
    lappend obstructions [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes [lsort $obstructions]
  return $shapes
}

# Whether two masters are drawn alike, cached by pair.
set alike {}
proc drawn_alike {a b} {
  set key "[$a getName] [$b getName]"
  if {![dict exists $::alike $key]} {
    dict set ::alike $key [expr {[master_shapes $a] eq [master_shapes $b]}]
  }
  return [dict get $::alike $key]
}

# The check must refuse two masters that differ (an inverter and its
# double-strength version differ in width and pins), and accept two
# flavors of one cell.
foreach {a b} {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L} {
  if {[drawn_alike [$db findMaster $a] [$db findMaster $b]]} {
    fail "the drawing check finds $a and $b alike"
  }
}
puts "eco_swap: the drawing check tells INVx1 from INVx2"
foreach {a b} {OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_R} {
  if {![drawn_alike [$db findMaster $a] [$db findMaster $b]]} {
    fail "the drawing check finds $a and $b unlike"
  }
}

# ----------------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------------

# The clock trees' cells (buffers, delay and trim buffers, inverters and
# clock gates) keep their flavor: a clock cell's flavor moves every
# register under it, and the specification bounds skew, insertion and each
# SRAM's lead (make check-clock) and sign-off the port registers'
# arrivals. They are found from the clock ports down through buffers,
# inverters and clock gates to the registers' and SRAMs' clock pins.
set clock_cells {}
set clock_nets 0
set pending {}
foreach port {clk_core clk_ring} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port has no net"
  }
  lappend pending [$bterm getNet]
}
set seen {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    }
  }
}
if {[dict size $clock_cells] == 0} {
  fail "no buffer, inverter or clock gate was found below the clock ports"
}
puts "eco_swap: [dict size $clock_cells] cells on $clock_nets clock nets keep their flavor"

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------

# Path ends under the target, the worst one for each endpoint, as
# {kind slack endpoint {instances on the path}}, in ps, worst first.
proc misses {} {
  set found {}
  foreach {kind delay target} [list setup max $::setup_target hold min $::hold_target] {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count $::path_limit \
                        -endpoint_path_count 1 -slack_max $target] {
      set slack [sta::time_sta_ui [$path_end slack]]
      set names {}
      # A path's pins begin with its launch clock's tree. Cells there are
      # left alone (see Clock cells above).
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} {
          continue
        }
        # The database's name, which keeps the escapes before brackets. A
        # port's pin belongs to the top, which has no database instance.
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL" || $db_inst eq ""} {
          continue
        }
        set name [$db_inst getName]
        if {[lsearch -exact $names $name] < 0} {
          lappend names $name
        }
      }
      set names [lmap name $names {expr {[dict exists $::clock_cells $name] ? [continue] : $name}}]
      lappend found [list $kind $slack [get_full_name [$path_end pin]] $names]
    }
  }
  return [lsort -real -index 1 $found]
}

# Sum of the misses against the targets, in ps (zero when all is met).
# The search returns at most path_limit endpoints a path group, so a sum
# that reaches the limit is no sum and stops the stage.
proc shortfall {} {
  set total 0.0
  foreach {delay target} [list max $::setup_target min $::hold_target] {
    set path_ends [find_timing_paths -path_delay $delay -group_path_count $::path_limit \
                     -endpoint_path_count 1 -slack_max $target]
    if {[llength $path_ends] >= $::path_limit} {
      fail "[llength $path_ends] or more $delay path ends under the target, over the search's limit of $::path_limit"
    }
    foreach path_end $path_ends {
      set total [expr {$total + $target - [sta::time_sta_ui [$path_end slack]]}]
    }
  }
  return $total
}

proc worst {delay corner} {
  set slack 1e9
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner] {
    set slack [expr {min($slack, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $slack
}
proc summary {} {
  set lines {}
  foreach corner {slow typ fast} {
    lappend lines [format "%-4s setup wns %7.1f ps, hold wns %7.1f ps" $corner [worst max $corner] [worst min $corner]]
  }
  return $lines
}

proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text \n] {
    if {[string match "*VIOLATED*" $line]} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

file mkdir $build/reports
set before [summary]
set before_shortfall [shortfall]
set before_electrical [electrical_violators]
foreach line $before {
  puts "eco_swap: before $line"
}
puts [format "eco_swap: before, %.1f ps short of the targets (setup %.1f, hold %.1f ps); %d slew, capacitance or fanout violations" \
  $before_shortfall $setup_target $hold_target $before_electrical]

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Faster flavors first for setup, slower first for hold. Macros and clock
# gates are left alone: a clock gate's flavor moves its whole subtree.
set order {setup {SL L} hold {R L}}

proc try_swap {inst_name flavor} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "path cell $inst_name is not in the database"
  }
  set master [$inst getMaster]
  set base [base_name [$master getName]]
  if {$base eq "" || [string match "ICG*" $base] || [flavor_of [$master getName]] eq $flavor} {
    return 0
  }
  set other [$::db findMaster ${base}_ASAP7_75t_$flavor]
  if {$other eq "NULL" || ![drawn_alike $master $other]} {
    return 0
  }
  $inst swapMaster $other
  set now [shortfall]
  if {$now < $::current - 0.05} {
    lappend ::swaps [list $inst_name [$master getName] [$other getName]]
    puts [format "eco_swap: %s %s -> %s, %.1f ps short" $inst_name [$master getName] [$other getName] $now]
    set ::current $now
    return 1
  }
  $inst swapMaster $master
  return 0
}

set swaps {}
set current $before_shortfall
set rounds 0
while {$current > 0.0 && $rounds < 10} {
  incr rounds
  set kept [llength $swaps]
  set tried {}
  foreach miss [misses] {
    lassign $miss kind slack endpoint names
    foreach name $names {
      if {[dict exists $tried "$kind $name"]} {
        continue
      }
      dict set tried "$kind $name" 1
      foreach flavor [dict get $order $kind] {
        if {[try_swap $name $flavor]} {
          break
        }
      }
    }
  }
  puts [format "eco_swap: round %d kept %d swaps, %.1f ps short" $rounds [expr {[llength $swaps] - $kept}] $current]
  if {[llength $swaps] == $kept} {
    break
  }
}

# ----------------------------------------------------------------------------
# After
# ----------------------------------------------------------------------------

set after [summary]
set after_electrical [electrical_violators]
set left [misses]

# Every cell keeps its place and orientation, and every net its pins.
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    incr moved
  }
}

write_db $build/8_eco_swap.odb

set summary [open $build/reports/8_eco_swap.rpt w]
puts $summary "threshold-voltage swaps on the ECO route's extraction, targets setup $setup_target ps and hold $hold_target ps"
foreach line $before {
  puts $summary "before $line"
}
foreach line $after {
  puts $summary "after  $line"
}
puts $summary [format "short of the targets: before %.1f ps, after %.1f ps, in %d rounds" $before_shortfall $current $rounds]
puts $summary [format "slew, capacitance and fanout violations: before %d, after %d" $before_electrical $after_electrical]
puts $summary [format "swaps %d" [llength $swaps]]
foreach swap $swaps {
  puts $summary "  [join $swap { }]"
}
puts $summary [format "endpoints still under a target %d" [llength $left]]
foreach miss $left {
  lassign $miss kind slack endpoint names
  puts $summary [format "  %s %.1f ps %s" $kind $slack $endpoint]
}
close $summary
puts [exec cat $build/reports/8_eco_swap.rpt]

if {$moved > 0} {
  fail "$moved cells are not placed after the swaps"
}
if {$after_electrical > $before_electrical} {
  fail "the swaps raised slew, capacitance or fanout violations from $before_electrical to $after_electrical"
}
