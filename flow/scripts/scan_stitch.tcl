# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_procs.tcl

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

read_libraries
read_db $build/4_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

set flops [flops_by_clock]
puts "scan_stitch: [llength [dict get $flops clk_core]] clk_core flops,\
  [llength [dict get $flops clk_ring]] clk_ring flops"

find_synchronizers
dict for {first next} $second_stage {
  puts "scan_stitch: $first stitched ahead of [[lindex $next 0] getName]"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Units sorted along one axis are cut into groups of exactly the given
# sizes. A pair that would overfill a group waits for the next one.
proc split_units {units sizes axis} {
  set units  [lsort -real -index $axis $units]
  set groups {}
  set carry  {}
  foreach size $sizes {
    set group $carry
    set carry {}
    set fill  [weight $group]
    while {$fill < $size && [llength $units] > 0} {
      set units [lassign $units unit]
      set count [llength [lindex $unit 2]]
      if {$fill + $count > $size} {
        lappend carry $unit
        continue
      }
      lappend group $unit
      incr fill $count
    }
    if {$fill != $size} {
      fail "chain group of $fill flops instead of $size"
    }
    lappend groups $group
  }
  return $groups
}

# Each group is walked in vertical strips, down and up in turn. An even
# number of strips starts and ends the chain on the north side of its group,
# towards the scan pins.
proc strip_order {units} {
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set left   [tcl::mathfunc::min {*}$xs]
  set width  [expr {max([tcl::mathfunc::max {*}$xs] - $left, 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
  set strips [expr {max(2, 2 * round(sqrt([llength $units] * $width / (3.0 * $height)) / 2.0))}]
  set pitch  [expr {$width / $strips * 1.000001}]

  set order {}
  foreach unit [lsort -real -index 0 $units] {
    set strip [expr {int(([lindex $unit 0] - $left) / $pitch)}]
    dict lappend columns $strip $unit
  }
  for {set strip 0} {$strip < $strips} {incr strip} {
    if {![dict exists $columns $strip]} {
      continue
    }
    set direction [expr {$strip % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach unit [lsort -real $direction -index 1 [dict get $columns $strip]] {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

set chain_file flow/scan_chains.txt
set core_chains 16
set chains      {}

if {$::env(REVISION) eq "icicle_hrr_a"} {
  # clk_core: four columns of four groups, each of an exact chain length
  set core_flops [dict get $flops clk_core]
  set sizes      [chain_sizes [llength $core_flops] $core_chains]
  set column_sizes {}
  for {set column 0} {$column < 4} {incr column} {
    lappend column_sizes [tcl::mathop::+ {*}[lrange $sizes [expr {4 * $column}] [expr {4 * $column + 3}]]]
  }

  set chain 0
  foreach column [split_units [units_of $core_flops] $column_sizes 0] {
    set row_sizes [lrange $sizes $chain [expr {$chain + 3}]]
    foreach group [split_units $column $row_sizes 1] {
      lappend chains [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [strip_order $group]]
      incr chain
    }
  }

  # clk_ring: one chain
  lappend chains [list $core_chains "scan_in\[$core_chains\]" "scan_out\[$core_chains\]" \
    [strip_order [units_of [dict get $flops clk_ring]]]]

  write_chain_file $chains $chain_file flow/scripts/scan_stitch.tcl
} else {
  # Revision B keeps revision A's chains flop for flop.
  set chains [read_chain_file $chain_file]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The RTL drives each scan output from a constant, which reaches the port
# buffer as a tie cell. The tie is removed and the buffer takes the chain.
proc port_buffer_input {port} {
  set net [[$::block findBTerm $port] getNet]
  set buffer [[$net getFirstOutput] getInst]
  return [$buffer findITerm A]
}

set stitched 0
foreach entry $chains {
  lassign $entry chain scan_in scan_out members
  set previous [[$block findBTerm $scan_in] getNet]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    incr stitched
  }

  set input [port_buffer_input $scan_out]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      fail "$scan_out was driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $tie_net
}

# The scan inputs drove nothing when the ports were buffered, so their
# buffers are added here, at the pins.
foreach entry $chains {
  set port     [lindex $entry 1]
  set bterm    [$block findBTerm $port]
  set pin_box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) - 3.0}]]
  regexp {\[(\d+)\]} $port -> chain
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -location $location \
    -buffer_name scan_in_port_buffer_$chain -net_name scan_in_buffered_$chain
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

read_sdc $sdc_file
estimate_parasitics -placement

# The scan enable is released while the new nets are buffered, as in
# placement, so that its tree is judged too.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

puts "scan_stitch: [check_chains $chains $core_chains]"

write_db $build/5_scan.odb
