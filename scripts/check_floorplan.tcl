# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets on a placed database
# ============================================================================

source flow/scripts/setup.tcl

set database $::env(DATABASE)
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set errors 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::errors
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Utilization of the scan netlist
# ----------------------------------------------------------------------------

# The scan netlist is read from its own database, because the placed one
# also holds port buffers, ties and repair buffers.
set scan_db [odb::dbDatabase_create]
::odb::read_db $scan_db $build/1_scan.odb
set netlist_area 0.0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# The outline was frozen with the RTL at 44% and 48% of run a04's scan
# netlist (14,686 um2 of cells). The closure's RTL changes took the
# netlist's cells down by 6% (run a20: 13,816 um2), and the outline stays
# as frozen, so the current netlist must fill it between two points below
# each target and half a point above.
set height_a    221.400
set height_b    203.040
set target      [expr {$::env(REVISION) eq "icicle_hrr_b" ? 48.0 : 44.0}]
set frozen      [expr {$::env(REVISION) eq "icicle_hrr_b" ? $height_b : $height_a}]
check {abs($core_width - 310.500) < 0.001 && abs($core_height - $frozen) < 0.001} \
  [format "core %.3f x %.3f um, frozen outline 310.500 x %.3f um" $core_width $core_height $frozen]
set utilization [expr {100.0 * $netlist_area / ($core_width * $core_height)}]
check {$utilization >= $target - 2.0 && $utilization <= $target + 0.5} \
  [format "utilization %.2f%% of the scan netlist, target %.0f%% -2 +0.5" $utilization $target]

# Revision A's outline sets both revisions' geometry: B's height is A's
# times 44/48 in whole row pairs, on the same width and origin.
set margin [um [$core yMin]]
set top_b  [expr {$margin + $height_b}]
if {$::env(REVISION) ne "icicle_hrr_b"} {
  check {abs($core_width / $core_height - 1.4) <= 0.02} \
    [format "core %.3f x %.3f um, width %.3f times the height" $core_width $core_height [expr {$core_width / $core_height}]]
}
set die_top_a [expr {$height_a + 2 * $margin}]
set die_top_b [expr {$top_b + $margin}]

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------

set monitor_x [expr {[um [$die dx]] / 3.0}]
set monitor_y [expr {$die_top_a / 2.0}]
set expected  [list \
  [expr {round(($monitor_x - 7.5) * $dbu)}] [expr {round(($monitor_y - 7.5) * $dbu)}] \
  [expr {round(($monitor_x + 7.5) * $dbu)}] [expr {round(($monitor_y + 7.5) * $dbu)}]]

# The centre may differ from the target by the flow's rounding, 0.05 um.
proc same_box {box expected} {
  set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach a $found b $expected {
    if {abs($a - $b) > 50} {
      return 0
    }
  }
  return 1
}

set placement_blockages 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [same_box [$blockage getBBox] $expected]} {
    incr placement_blockages
  }
}
check {$placement_blockages == 1} \
  [format "monitor placement blockage 15 x 15 um centred at (%.3f, %.3f)" $monitor_x $monitor_y]

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[same_box $box $expected]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
check {[lsort $blocked_layers] eq {M1 M2 M3 M4 M5}} \
  "monitor routing blockages on M1 to M5 (found: [lsort $blocked_layers])"

lassign $expected monitor_left monitor_bottom monitor_right monitor_top
set supply_shapes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in {M1 M2 M3 M4 M5} && [$box xMin] < $monitor_right && [$box xMax] > $monitor_left &&
          [$box yMin] < $monitor_top && [$box yMax] > $monitor_bottom} {
        incr supply_shapes
      }
    }
  }
}
check {$supply_shapes == 0} "no rail, strap or via on M1 to M5 inside the monitor ($supply_shapes found)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 10} "10 SRAM macros (found [llength $macros])"

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set monitor_box [odb::Rect]
$monitor_box init {*}$expected
foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set x      [expr {[um [$box xMin]] - [um [$core xMin]]}]
  set y      [expr {[um [$box yMin]] - [um [$core yMin]]}]
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is fixed"
  check {$orient in {R0 MY}} "$name orientation $orient is R0 or MY"
  check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
    "$name lies inside the core"
  check {abs($x / $site_width - round($x / $site_width)) < 1e-6 && abs($y / $row_height - round($y / $row_height)) < 1e-6} \
    "$name is on the placement grid"
  check {[um [$box yMax]] <= $top_b} \
    [format "%s top %.3f um lies below revision B's core top %.3f um" $name [um [$box yMax]] $top_b]
  check {![overlap $box $monitor_box]} "$name clears the monitor"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[overlap [$a getBBox] [$b getBBox]]} {
      check 0 "[$a getName] overlaps [$b getName]"
    }
  }
}

# Bins 0 to 3 form the south row and 4 to 7 the north row of the bin array,
# each pair MY then R0 so that the pin edges face a shared channel.
set array_left  [expr {[um [$core xMin]] + 0.37 * $core_width - 0.5}]
set array_right [expr {[um [$core xMin]] + 0.94 * $core_width + 0.5}]
foreach inst $macros {
  if {![regexp {^g_bin\\\[([0-7])\\\]\.} [$inst getName] -> bin]} {
    continue
  }
  set box [$inst getBBox]
  check {[um [$box xMin]] >= $array_left && [um [$box xMax]] <= $array_right} \
    "bin $bin SRAM lies in the bin array"
  set expected_orient [expr {$bin % 2 == 0 ? "MY" : "R0"}]
  check {[$inst getOrient] eq $expected_orient} "bin $bin SRAM faces its pair's channel ($expected_orient)"
  set south [expr {[um [$box yMax]] < $monitor_y}]
  check {$south == ($bin < 4)} "bin $bin SRAM is in the [expr {$bin < 4 ? {south} : {north}}] row"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die_right [$die xMax]
set die_upper [$die yMax]
set sides      {}
set lane_spans {}
set misplaced  0
set above_b    0
set high_pins  0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box  [$bterm getBBox]
  if {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == $die_right} {
    set side east
  } elseif {[$box yMin] == 0} {
    set side south
  } elseif {[$box yMax] == $die_upper} {
    set side north
  } else {
    set side none
  }
  switch -glob $name {
    ing_* { set wanted west }
    egr_* { set wanted east }
    axi_* { set wanted south }
    default { set wanted north }
  }
  if {$side ne $wanted} {
    puts "      port $name is on the $side edge, not $wanted"
    incr misplaced
  }
  dict incr sides $side
  if {$side in {west east south} && [um [$box yMax]] > $die_top_b} {
    puts [format "      port %s at y %.3f um lies above revision B's die top" $name [um [$box yMax]]]
    incr above_b
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {[scan $layer M%d level] != 1 || $level > 7} {
        puts "      port $name is on $layer, above M7"
        incr high_pins
      }
    }
  }
  if {[regexp {^(ing|egr)_(valid|ready|key|payload)\[([0-9]+)\]$} $name -> prefix field bit]} {
    set lane [expr {$field in {valid ready} ? $bit : $bit / 64}]
    dict lappend lane_spans $prefix,$lane [$box yMin]
  }
}
check {![dict exists $sides none]} "every port lies on a die edge ($sides)"
check {$misplaced == 0} "ports by interface: ingress west, egress east, AXI4 south, the rest north ($misplaced misplaced)"
check {$above_b == 0} [format "west, east and south ports below revision B's die top at %.3f um (%d above)" $die_top_b $above_b]
check {$high_pins == 0} "signal ports on M1 to M7 ($high_pins above)"

foreach prefix {ing egr} {
  set previous_top -1
  set ordered 1
  for {set lane 0} {$lane < 8} {incr lane} {
    set ys [lsort -integer [dict get $lane_spans $prefix,$lane]]
    if {[lindex $ys 0] <= $previous_top} {
      set ordered 0
    }
    set previous_top [lindex $ys end]
  }
  check $ordered "$prefix lanes are contiguous, lane 0 south"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

check {[lindex $signal_layers 1] in {M2 M3 M4 M5 M6 M7} && [lindex $clock_layers 1] in {M2 M3 M4 M5 M6 M7}} \
  "flow routes signals on [join $signal_layers -] and clocks on [join $clock_layers -], within M1 to M7"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    if {[scan [[$decoder getLayer] getName] M%d level] == 1 && $level > 7} {
      incr high_wires
      break
    }
  }
}
check {$high_wires == 0} "no signal wire above M7 ($high_wires nets)"

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Macros, taps and fill are not logic cells, and fill would dilute the
  # share on a finished layout.
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
check {$slvt_share <= 32.0} [format "SLVT cells %.2f%% of %d, at most 32%%" $slvt_share $cells]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  } elseif {[$master isSequential]} {
    incr plain_flops
  }
}
check {$plain_flops == 0 && [llength $scan_flops] > 0} \
  "every flop is a scan flop ([llength $scan_flops] SDFH, $plain_flops others)"

# Each chain is traced from its scan_in port through SI and QN, across any
# buffers or inverters that the stitching or repair put between flops. A
# flop's QN net also drives its functional logic, which may start with a
# buffer, so the search follows every buffer and inverter from the net, by
# breadth, until it reaches a scan input. It stops after 1,024 nets, because
# the hold buffers of run a09 made some hops longer than the 64 first
# allowed.
proc next_scan_flop {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]] || [dict size $seen] > 1024} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return "NULL"
}

set lengths {}
for {set chain 0} {$chain <= 16} {incr chain} {
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set seen   {}
  while {$net ne "NULL"} {
    set flop [next_scan_flop $net]
    if {$flop eq "NULL" || [dict exists $seen [$flop getName]]} {
      break
    }
    dict set seen [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
}

set not_judged {}
if {[tcl::mathop::+ {*}$lengths] == 0} {
  puts "note  scan chains are not stitched yet: chain count and lengths are not judged"
  lappend not_judged "scan chains (not stitched)"
} else {
  set core_lengths [lrange $lengths 0 15]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  check {$spread <= 1} "16 clk_core chains equal within one flop (lengths $core_lengths)"
  check {[lindex $lengths 16] > 0} "clk_ring chain 16 holds [lindex $lengths 16] flops"
  check {[tcl::mathop::+ {*}$lengths] == [llength $scan_flops]} \
    "chains hold every scan flop ([tcl::mathop::+ {*}$lengths] of [llength $scan_flops])"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$errors > 0} {
  puts "check_floorplan: $errors failed"
  exit 1
}
if {[llength $not_judged] > 0} {
  puts "check_floorplan: every judged item passed; not judged: [join $not_judged {, }]"
} else {
  puts "check_floorplan: all passed"
}
