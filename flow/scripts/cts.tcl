# ============================================================================
# cts.tcl
# Clock trees, SRAM clock taps and timing repair
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sta_procs.tcl
source [file dirname [info script]]/clock_cells.tcl
source [file dirname [info script]]/scan_procs.tcl
source [file dirname [info script]]/hold_classes.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is closed at SS and hold at SS and FF. The SRAM has one view, which
# serves both corners.
read_two_corners

read_db $build/5_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_sdc $sdc_file
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform's clock wire estimate (51 ohm/um) is far above M5's, where
# the trunks run.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clocks off the tree
# ----------------------------------------------------------------------------

# The tree builder would balance the SRAMs on a macro tree of their own. Their
# clock pins are taken off now and joined to an early branch of the
# register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Every gate is an ICGx4. The ICGx1 that synthesis gives drove its subtree's
# first buffer at up to 173 ps of slew at SS (run a08). Gates and tree
# buffers are SLVT: with them the balanced tree's median insertion at SS
# fell from 616 to 536 ps on run a09's placement (run a10, trial t1), and
# the 5% derates act on that much less delay.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates sized to ICGx4"

# ----------------------------------------------------------------------------
# Clock gates by region
# ----------------------------------------------------------------------------

# Each gate stands at the centre of its registers, and a gate whose
# registers spread over more than 60 um (width plus height) is cloned, one
# gate for each part of its loads. Placed by their logic, 73 of 252 gates
# stood over 20 um from their loads and up to 99 um (run a15's placement),
# so their subtrees ran late while their enables were timed against an
# early clock. With clones the latest register came 58 ps earlier at SS
# (tree trials c6 and c1).
set gate_span 60.0

proc gate_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  return $loads
}

# Loads are halved across their longer side until each part fits.
proc split_loads {loads {span ""} {fewest 16}} {
  if {$span eq ""} {
    set span $::gate_span
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 0]
    lappend ys [lindex $load 1]
  }
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  if {$width + $height <= $span || [llength $loads] < $fewest} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $span $fewest] \
    [split_loads [lrange $sorted $half end] $span $fewest]]
}

proc place_at_centre {inst loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {int($x / [llength $loads] - [$master getWidth] / 2)}] \
    [expr {int($y / [llength $loads] - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

set clones 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} {
    continue
  }
  set gclk  [[$gate findITerm GCLK] getNet]
  set parts [split_loads [gate_loads $gclk]]
  place_at_centre $gate [lindex $parts 0]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_region$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gclk getName]_region$index"]
    [$clone findITerm GCLK] connect $net
    foreach load $part {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $clone $part
    incr clones
  }
}
detailed_placement
puts "cts: $clones clock gate clones"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Buffers 100 um apart on the trunk took the latest register 13 ps
# earlier than the builder's own spacing (tree trials c4 and c1).
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL} \
  -distance_between_buffers 100 \
  -sink_clustering_enable \
  -repair_clock_nets

# The builder hangs the clock gates on a tree of their own and delays it to
# the ungated registers' tree, which leaves out the gates' own subtrees, so
# every gated register came about 60 ps after the ungated ones. Its delay
# buffers on clk_core are taken out, and the ungated registers are delayed
# instead by the balancing below: without them the latest register came
# 50 ps earlier (tree trial c4). clk_ring keeps its own, since nothing
# balances it later (trial run1 without them: clk_ring from 132 to 232 ps).
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_*_clk_core [$inst getName]]} {
    lappend delay_buffers $inst
  }
}
foreach inst $delay_buffers {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "cts: [llength $delay_buffers] delay buffers of the tree builder removed"

# ----------------------------------------------------------------------------
# Root buffer
# ----------------------------------------------------------------------------

# The tree builder leaves a net alone that already has a clock buffer, so
# the root buffer below the north pin is added once the tree stands. It
# drives the trunk to the top of the tree.
set clock_pin [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set root_x    [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set root_y    [expr {[$clock_pin yMin] / double($dbu) - 4.0}]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net clk_core -location [list $root_x $root_y] \
  -buffer_name clk_core_root -net_name clk_core_root_net

# Wide fan-out nets of the tree are split by cloning their driver. The
# builder's last trunk level drives up to 22 leaf buffers from one
# BUFx16f, spread over up to 200 um; on global route parasitics the far end
# of one such net (clkbuf_3_4__f_clk_core_regs, run a25) saw 137.6 ps of
# slew at SS and 41.5 ps at FF, and its leaf read 40 ps late at SS and 10
# ps early at FF, or the other way round once the net was routed again.
# Each buffer whose loads spread over more than 60 um (width plus height)
# gets a clone for each part, driven from the same net and placed at the
# part's centre, so that no register's path gets a level more.
set buffer_span 60.0
set buffer_clones 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set parts  [split_loads [gate_loads $output] $buffer_span 4]
  if {[llength $parts] < 2} {
    continue
  }
  place_at_centre $inst [lindex $parts 0]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$index"]
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    set net [odb::dbNet_create $block "[$output getName]_part$index"]
    $net setSigType CLOCK
    [$clone findITerm Y] connect $net
    foreach load $part {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $clone $part
    incr buffer_clones
  }
}
detailed_placement
puts "cts: $buffer_clones clock buffer clones"

# Long clock nets are split. The builder's trunk nets spread their sinks
# over up to 200 um, and on global route parasitics their wire took 40 to
# 91 ps a stage (run a21). Wire delay hardly shrinks from SS to FF, while
# the delay buffers that balance the other branches halve, so the branches
# through those nets ran 28 ps behind the mean at FF against 5 ps at SS,
# and register skew at FF read 66.6 ps against the 45 ps limit. At 80 um
# (run a24) 20 buffers went into 11 nets and skew at FF read 51.5 ps. At
# 40 um (run a26) 122 buffers went into 43 nets, insertion rose by 115 ps
# at SS and skew read 94.8 ps at SS and 72.9 ps at FF.
repair_clock_nets -max_wire_length 80

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Latency balancing
# ----------------------------------------------------------------------------

# The tree builder balances the clock gates' subtrees against each other
# only roughly (group means 460 to 610 ps at SS, each group within 10 ps).
# Every group is delayed to the latest one by buffers ahead of its clock
# gate, or ahead of the leaf buffer for ungated registers. Aligning to the
# 90th percentile instead left 50 ps of hold misses from the late groups.
# The passes are in clock_cells.tcl, since the global route stage runs them
# again on its parasitics.
proc refresh_parasitics {} {
  detailed_placement
  estimate_parasitics -placement
}

# Gates first, each to the latest gate, then leaves to the 98th percentile
# of leaves, so that a few slow leaves do not set the insertion delay. The
# second leaf pass keeps the first one's target, because a new percentile
# drifted 12 ps later and cost 1,508 more buffers (run a05 trial). Leaves are
# balanced because run a03 left 535 to 654 ps at SS after the gates alone,
# which gave 10,964 hold endpoints and port registers 51 ps from the mean.
set stage       cts
set delay_cell  BUFx2_ASAP7_75t_L
set delay_step  22.0
set delay_count 0
balance_pass gate 1.0
balance_pass gate 1.0
set leaf_target [balance_pass leaf 0.98]
balance_pass leaf 0.98 $leaf_target

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM clock is taken from a nearby early net of the ungated clk_core
# tree through a short chain of buffers, and set 60 ps ahead of the
# registers' mean at SS. The SRAM's 50 ps hold on its inputs then comes
# from skew instead of delay cells on every input.
set sram_lead  60.0
set sram_cell  BUFx4_ASAP7_75t_L

proc mean_latency {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin [register_clock_pins clk_core] {
    lappend latencies [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

proc sram_clock_pin {sram} {
  return [[sta::find_instance [string map {\\ {}} [$sram getName]]] find_pin clk]
}

# The chain grows at its tap: each new buffer goes ahead of the chain's first
# one, beside the tap. Run a09 spread the chain from the SRAM pin back
# towards the tap, with each new buffer placed further from the pin but
# wired closer to it, so the wire ran back and forth.
proc chain_head {sram} {
  set pin [sram_clock_pin $sram]
  while {1} {
    set inst [[net_driver [$pin net]] instance]
    if {![string match sram_clock* [get_name $inst]]} {
      return $pin
    }
    set pin [$inst find_pin A]
  }
}

proc delay_sram {sram count from_x from_y} {
  for {set step 1} {$step <= $count} {incr step} {
    insert_buffer -buffer_cell $::sram_cell -load_pins [list [chain_head $sram]] \
      -location [list [expr {$from_x / $::dbu}] [expr {$from_y / $::dbu}]] \
      -buffer_name sram_clock -net_name sram_clock_net
  }
}

set mean   [mean_latency]
set target [expr {$mean - $sram_lead}]

set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|delaybuf)_.*clk_core} [$inst getName]]} {
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {$arrival <= $target - 50} {
      lappend taps [list $inst $arrival]
    }
  }
}

# A tap is scored by its distance plus 10 um for each buffer that the chain
# will need, so a close net wins unless it is far too early. Taps must be at
# least 50 ps ahead of the target, because with 30 ps the wire from one tap
# left a bin SRAM only 12 ps ahead of the registers (run a05 trial).
foreach sram $srams {
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  foreach tap $taps {
    lassign $tap inst arrival
    lassign [[$inst findITerm Y] getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set score    [expr {$distance + 10.0 * ($target - $arrival) / $delay_step}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $inst $x $y]
    }
  }
  lassign $best score inst x y
  [$sram findITerm clk] connect [[$inst findITerm Y] getNet]
  dict set sram_tap [$sram getName] [list $x $y]
}

# Every SRAM gets a strong buffer beside its tap at once, so that the tap's
# net carries one small input rather than the SRAM's wire and clock pin. On
# run a09's placement, bin 4's SRAM hung on a leaf net without one, and the
# gate on that net ran 50 ps behind the other registers (run a10, trials t2
# and t3); with a BUFx4 there, bins 4 and 5 fell to 5 and -3 ps of lead
# (run a10, trial t6).
estimate_parasitics -placement
foreach sram $srams {
  lassign [dict get $sram_tap [$sram getName]] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list [sram_clock_pin $sram]] \
    -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] \
    -buffer_name sram_clock -net_name sram_clock_net
}

# The chains grow in passes from below the target, because a buffer with
# its wire runs longer than the step.
for {set pass 0} {$pass < 6} {incr pass} {
  set mean   [mean_latency]
  set target [expr {$mean - $sram_lead}]
  foreach sram $srams {
    set gap [expr {$target - [get_property [sram_clock_pin $sram] arrival_max_rise]}]
    if {$gap < 0.5 * $delay_step} {
      continue
    }
    set count [expr {max(1, int(0.8 * $gap / $delay_step))}]
    lassign [dict get $sram_tap [$sram getName]] x y
    delay_sram $sram $count $x $y
  }
}

set mean [mean_latency]
foreach sram $srams {
  set lead [expr {$mean - [get_property [sram_clock_pin $sram] arrival_max_rise]}]
  puts [format "cts: %s clocked %.1f ps ahead of the registers' mean" [$sram getName] $lead]
}

# The clock cells are legalized while the rows are still open, and held in
# place from here to detailed routing. The legalization after hold repair
# in run a08 moved delay buffers and gates apart, which put the refill
# registers 104 ps behind the rest.
detailed_placement
set clock_cells [clock_cells]
set_placement_status $clock_cells FIRM
puts "cts: [llength $clock_cells] clock cells held in place"

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

# Revision A's chains are cut again along the tree: gates in a serpentine
# over the die, the leaves of each gate, and the flops of each leaf, so that
# most hops join two flops on one leaf, whose clocks arrive together and
# need no hold buffer. Revision B keeps the committed order.
proc serpentine {items strip} {
  set xs {}
  foreach item $items {
    lappend xs [lindex $item 0]
  }
  set left [tcl::mathfunc::min {*}$xs]
  set columns {}
  foreach item $items {
    dict lappend columns [expr {int(([lindex $item 0] - $left) / $strip)}] $item
  }
  set order {}
  foreach column [lsort -integer [dict keys $columns]] {
    set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -real $direction -index 1 [dict get $columns $column]]
  }
  return $order
}

proc centre_of {units} {
  set x 0.0
  set y 0.0
  foreach unit $units {
    set x [expr {$x + [lindex $unit 0]}]
    set y [expr {$y + [lindex $unit 1]}]
  }
  return [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
}

# The gate above a leaf, or the leaf itself for an ungated register.
proc gate_above {leaf} {
  set inst $leaf
  while {![string match ICG* [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $leaf
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return $leaf
    }
    set inst [$driver getInst]
  }
  return $inst
}

proc tree_order {flops} {
  set groups {}
  foreach unit [units_of $flops] {
    set flop [lindex $unit 2 end]
    set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
    dict lappend groups [list [[gate_above $leaf] getName] [$leaf getName]] $unit
  }
  set gates {}
  dict for {key units} $groups {
    dict lappend gates [lindex $key 0] [concat [centre_of $units] [list [serpentine $units 5.0]]]
  }
  set gate_items {}
  dict for {gate leaf_items} $gates {
    set units {}
    foreach item [serpentine $leaf_items 10.0] {
      lappend units {*}[lindex $item 2]
    }
    lappend gate_items [concat [centre_of $units] [list $units]]
  }
  set order {}
  foreach item [serpentine $gate_items 40.0] {
    lappend order {*}[lindex $item 2]
  }
  return $order
}

# Units are cut into chains of exactly the given sizes. A pair that would
# overfill a chain goes to the next one, ahead of its later units.
proc cut_chains {units sizes} {
  set groups {}
  set carry  {}
  foreach size $sizes {
    set group {}
    set fill  0
    set units [concat $carry $units]
    set carry {}
    while {$fill < $size && [llength $units] > 0} {
      set units [lassign $units unit]
      set count [llength [lindex $unit 2]]
      if {$fill + $count > $size} {
        lappend carry $unit
        continue
      }
      lappend group {*}[lindex $unit 2]
      incr fill $count
    }
    if {$fill != $size} {
      fail "scan chain of $fill flops instead of $size"
    }
    lappend groups $group
  }
  return $groups
}

# The net that a chain's scan input reaches through its buffers, and the
# buffer input that leads to its scan output.
proc scan_head {port} {
  set net [[$::block findBTerm $port] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      fail "no scan flop behind $port"
    }
    set net $next
  }
}

# The walk stops at a net that also feeds the logic, so that only the
# buffers of the scan output move to the new last flop.
proc scan_tail {port} {
  set net  [[$::block findBTerm $port] getNet]
  set tail ""
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set tail [[$driver getInst] findITerm A]
    set net  [$tail getNet]
    if {[llength [$net getITerms]] > 2} {
      break
    }
  }
  if {$tail eq ""} {
    fail "no buffer ahead of $port"
  }
  return $tail
}

proc scan_output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

if {$::env(REVISION) eq "icicle_hrr_a"} {
  find_synchronizers
  set flops  [flops_by_clock]
  set chains {}
  set core   [cut_chains [tree_order [dict get $flops clk_core]] \
    [chain_sizes [llength [dict get $flops clk_core]] 16]]
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend chains [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [lindex $core $chain]]
  }
  lappend chains [list 16 "scan_in\[16\]" "scan_out\[16\]" \
    [lindex [cut_chains [tree_order [dict get $flops clk_ring]] [list [llength [dict get $flops clk_ring]]]] 0]]

  # Every chain's ends are found before any hop moves.
  set ends {}
  foreach entry $chains {
    lassign $entry chain scan_in scan_out members
    lappend ends [list [scan_head $scan_in] [scan_tail $scan_out]]
  }

  set hops 0
  set same_leaf 0
  foreach entry $chains end $ends {
    lassign $entry chain scan_in scan_out members
    lassign $end head tail
    set previous $head
    set previous_leaf ""
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set leaf [[[$inst findITerm CLK] getNet] getName]
      incr hops
      if {$leaf eq $previous_leaf} {
        incr same_leaf
      }
      set previous_leaf $leaf
      set previous [scan_output_net $inst]
    }
    $tail disconnect
    $tail connect $previous
  }

  # Buffers that drove only the old hops are removed.
  set removed 1
  set dead 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
        incr dead
      }
    }
  }
  write_chain_file $chains flow/scan_chains.txt flow/scripts/cts.tcl
  puts "cts: scan chains cut along the tree, $same_leaf of $hops hops within one leaf, $dead buffers removed"
  puts "cts: [check_chains $chains 16]"
}

# The tree before repair is kept, so that repair can be judged on its own.
write_db $build/6_cts_tree.odb

# ----------------------------------------------------------------------------
# Timing repair at SS and FF
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean arrival once the tree is
# built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

file mkdir $build/reports
report_checks -path_delay max -group_path_count 5 -format end > $build/reports/6_cts_before_repair.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build/reports/6_cts_before_repair.rpt

# The cut moved chain ends away from their scan pins on the north edge, up
# to 300 um, so the new hop nets are buffered first, as after stitching. In
# run a18's tree stage scan_in[15] reached its first flop, an egress
# register at the east edge, through one unbuffered wire (1,018 ps of slew,
# -112 ps at SS).
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup is repaired with 25 ps in hand, because global route parasitics
# read about 40 ps worse than the placement estimate here (run a20: +2.6
# ps after the tree, -39.9 ps on lane 5's h_valid at global route before
# repair), and repair on those parasitics is slow and runs the router
# again after each step.
#
# Hold buffers must leave 100 ps of setup slack on the placement estimate,
# as in groute.tcl. The platform bars the HB delay cells with the
# other weak cells, which left chains of seven BUFx2 on each AXI4 read data
# input (run a15), so the two smallest of them are freed for hold repair
# alone. Given all four, the repair took HB4xp67 everywhere: 149 ps at SS
# on egr_ready[0] ahead of an egress gate's enable and 93 ps inside the
# refill reader's issue logic, the worst setup paths of run a21 at global
# route (-73.9 ps), where at most 20 ps of hold was missing at FF. With
# HB1xp67 alone (12 to 22 ps at FF) run a23 ended at -21.6 ps, but with
# 10,341 hold buffers, two and a half on each port input. HB2xp67 gives 18
# to 30 ps at FF and 36 to 63 ps at SS.
repair_timing -setup -setup_margin 25
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin 100
set_dont_use $delay_cells
puts "cts: hold buffers by class: [hold_buffer_classes]"

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement
estimate_parasitics -placement

write_db $build/6_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -fields {slew cap fanout} -digits 1 > $build/reports/6_cts_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -fields {slew cap fanout} -digits 1 > $build/reports/6_cts_hold_$corner.rpt
}

# Registers on port paths, found by walking the netlist from the ports
# through the logic to the first flops. Clocks, resets and scan_en are left
# out, since they reach every flop.
proc port_registers {} {
  set found {}
  foreach direction {input output} {
    set nets {}
    foreach bterm [$::block getBTerms] {
      if {[regexp {^(clk_|rst_|scan_en)} [$bterm getName]]} {
        continue
      }
      if {[string tolower [$bterm getIoType]] eq $direction && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
    set seen {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          dict set found [string map {\\ {}} [$inst getName]] 1
          continue
        }
        foreach other [$inst getITerms] {
          set wanted [expr {$direction eq "input" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$wanted && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

proc worst_slack {report} {
  set worst ""
  foreach line [split [exec cat $report] \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

set port_registers [port_registers]
set summary [open $build/reports/6_cts_summary.rpt w]
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  foreach clock {clk_core clk_ring} {
    set latencies {}
    set latency   {}
    foreach pin [register_clock_pins $clock] {
      regsub {/[^/]+$} [get_full_name $pin] {} name
      dict set latency $name [get_property $pin $property]
      lappend latencies [get_property $pin $property]
    }
    set mean  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set worst 0.0
    set count 0
    dict for {name time} $latency {
      if {[dict exists $port_registers $name]} {
        set worst [expr {max($worst, abs($time - $mean))}]
        incr count
      }
    }
    puts $summary [format "%-5s %-9s latency min %6.1f mean %6.1f max %6.1f ps, %d port registers within %5.1f ps" \
      $corner $clock [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies] $count $worst]
  }
}
foreach corner {slow fast} {
  puts $summary [format "%-5s setup wns %7.1f ps, hold wns %7.1f ps" $corner \
    [worst_slack $build/reports/6_cts_setup_$corner.rpt] [worst_slack $build/reports/6_cts_hold_$corner.rpt]]
}
puts $summary [format "setup tns %.1f ps, hold tns %.1f ps" \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
puts [exec cat $build/reports/6_cts_summary.rpt]

# The skew report comes last. In run a03 one of the reports after write_db
# stopped OpenROAD with signal 11 (in PathExpanded); report_clock_latency,
# one of the two candidates, is no longer run.
report_clock_skew > $build/reports/6_cts_clock.rpt
