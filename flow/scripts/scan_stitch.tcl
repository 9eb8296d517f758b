# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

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

# The clock pin is traced back through clock gates and buffers to its port.
proc clock_port {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk_core clk_ring}} {
      fail "flop [$inst getName] is clocked from '$port'"
    }
    dict lappend flops $port $inst
  }
}
puts "scan_stitch: [llength [dict get $flops clk_core]] clk_core flops,\
  [llength [dict get $flops clk_ring]] clk_ring flops"

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A first stage must feed its second stage and nothing else, so its output
# cannot also drive an unrelated chain flop. Each first stage is stitched
# right ahead of its own second stage, whose SI then hangs on the net that
# already leads to that flop, and no chain can end on a first stage.
proc next_flop {flop} {
  set found {}
  set nets  [list [[$flop findITerm QN] getNet]]
  set seen  {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set second_stage {}
set first_stage  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp {(_sync|^u_reset_[a-z]+)\.stage1} [$inst getName]]} {
    continue
  }
  set next [next_flop $inst]
  if {[llength $next] != 1} {
    fail "synchronizer stage [$inst getName] feeds [llength $next] flops"
  }
  dict set second_stage [$inst getName] $next
  dict set first_stage [[lindex $next 0] getName] $inst
  puts "scan_stitch: [$inst getName] stitched ahead of [[lindex $next 0] getName]"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A unit is a flop, or a first stage with its second stage, placed where the
# last of its flops is.
proc units_of {insts} {
  set units {}
  foreach inst $insts {
    if {[dict exists $::second_stage [$inst getName]]} {
      continue
    }
    set box    [$inst getBBox]
    set x      [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set member [list $inst]
    if {[dict exists $::first_stage [$inst getName]]} {
      set member [list [dict get $::first_stage [$inst getName]] $inst]
    }
    lappend units [list $x $y $member]
  }
  return $units
}

proc weight {units} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  return $total
}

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
  set base       [expr {[llength $core_flops] / $core_chains}]
  set extra      [expr {[llength $core_flops] % $core_chains}]
  set sizes      {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend sizes [expr {$base + ($chain < $extra)}]
  }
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

  set file [open $chain_file w]
  puts $file "# [string repeat = 76]"
  puts $file "# scan_chains.txt"
  puts $file "# Scan chain order of revision A, reused by B"
  puts $file "# [string repeat = 76]"
  puts $file ""
  puts $file "# Generated by flow/scripts/scan_stitch.tcl from the placed database of"
  puts $file "# revision A. Revision B reads it unchanged, so it is committed."
  puts $file ""
  puts $file "# Each chain line gives its ports and length, and its flops follow from"
  puts $file "# scan_in on. SI takes the previous flop's QN, so data inverts at each flop."
  foreach entry $chains {
    lassign $entry chain scan_in scan_out members
    puts $file "chain $chain $scan_in $scan_out [llength $members]"
    foreach inst $members {
      puts $file "  [$inst getName]"
    }
  }
  close $file
} else {
  # Revision B keeps revision A's chains flop for flop.
  set file [open $chain_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain scan_in scan_out length]} {
      lappend chains [list $chain $scan_in $scan_out {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "chain flop $name is not in the design"
      }
      lset chains end 3 [concat [lindex $chains end 3] [list $inst]]
    }
  }
  close $file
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

# Every flop is on exactly one chain, every SE reaches scan_en through
# buffers only, and no first stage feeds anything but its second stage.
proc source_port {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set on_chain {}
set lengths  {}
foreach entry $chains {
  lassign $entry chain scan_in scan_out members
  foreach inst $members {
    dict incr on_chain [$inst getName]
  }
  lappend lengths [llength $members]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]] || [dict get $on_chain [$inst getName]] != 1} {
    fail "flop [$inst getName] is not on exactly one chain"
  }
  set enable [source_port [[$inst findITerm SE] getNet]]
  if {$enable ne "scan_en"} {
    fail "SE of [$inst getName] comes from '$enable', not scan_en"
  }
}
dict for {name next} $second_stage {
  set reached [next_flop [$block findInst $name]]
  if {$reached ne $next} {
    fail "synchronizer stage $name feeds [llength $reached] flops"
  }
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "clk_core chains differ by more than one flop: $core_lengths"
}
puts "scan_stitch: $scan_flops flops on [llength $chains] chains of $lengths flops"

write_db $build/5_scan.odb
