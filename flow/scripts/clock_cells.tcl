# ============================================================================
# clock_cells.tcl
# Clock network cells and latency balancing
# ============================================================================

# Sourced after sta_procs.tcl, whose net_driver it uses.

# Clock network cells: the buffers, inverters and clock gates from each
# clock port down to the registers and SRAMs.
proc clock_cells {} {
  set block [ord::get_db_block]
  set nets  {}
  foreach port {clk_core clk_ring} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set seen  {}
  set cells {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
      } else {
        continue
      }
      lappend cells $inst
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $cells
}

proc set_placement_status {cells status} {
  foreach inst $cells {
    $inst setPlacementStatus $status
  }
}

# ----------------------------------------------------------------------------
# Latency balancing
# ----------------------------------------------------------------------------

proc delay_point {clock_pin} {
  set leaf [net_driver [$clock_pin net]]
  set pin  $leaf
  while {$pin ne "" && ![$pin is_top_level_port]} {
    set inst [$pin instance]
    if {[string match ICG* [[$inst liberty_cell] name]]} {
      return [$inst find_pin CLK]
    }
    set input [$inst find_pin A]
    if {$input eq "NULL" || $input eq ""} {
      break
    }
    set pin [net_driver [$input net]]
  }
  return [[$leaf instance] find_pin A]
}

proc register_clock_pins {clock} {
  return [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"]
}

# The leaf point of a register is the input of the cell that drives its
# clock pin: a leaf buffer's A or a clock gate's CLK.
proc leaf_point {clock_pin} {
  set leaf [[net_driver [$clock_pin net]] instance]
  if {[string match ICG* [[$leaf liberty_cell] name]]} {
    return [$leaf find_pin CLK]
  }
  return [$leaf find_pin A]
}

# The clock cell input that drives a point's net, or "" at the clock port.
proc clock_parent {pin} {
  set driver [net_driver [$pin net]]
  if {$driver eq "" || [$driver is_top_level_port]} {
    return ""
  }
  set inst [$driver instance]
  if {[string match ICG* [[$inst liberty_cell] name]]} {
    return [$inst find_pin CLK]
  }
  return [$inst find_pin A]
}

# Moves each count up the tree: a clock cell input gets the least count of
# the points below it, less what its own parent gets, and each point keeps
# the rest. The sum along every path from the root to a point is unchanged.
# A point that is also a parent (a clock gate that clocks registers of its
# own and leaves) counts as one of its own children.
proc hoist_delays {counts points} {
  set parent {}
  set children {}
  set pins {}
  dict for {name count} $counts {
    set child $name
    set pin   [dict get $points $name]
    dict set pins $name $pin
    while {1} {
      set up [clock_parent $pin]
      if {$up eq ""} {
        break
      }
      set up_name [get_full_name $up]
      set seen [dict exists $pins $up_name]
      dict set pins $up_name $up
      if {![dict exists $parent $child]} {
        dict set parent $child $up_name
        dict lappend children $up_name $child
      }
      if {$seen} {
        break
      }
      set child $up_name
      set pin   $up
    }
  }
  # Least count below each node, leaves first: nodes are taken in order of
  # depth, deepest first.
  set depth {}
  dict for {name pin} $pins {
    set d 0
    set node $name
    while {[dict exists $parent $node]} {
      set node [dict get $parent $node]
      incr d
    }
    lappend depth [list $d $name]
  }
  set least {}
  foreach item [lsort -integer -decreasing -index 0 $depth] {
    set name [lindex $item 1]
    set values {}
    if {[dict exists $counts $name]} {
      lappend values [dict get $counts $name]
    }
    if {[dict exists $children $name]} {
      foreach child [dict get $children $name] {
        lappend values [dict get $least $child]
      }
    }
    dict set least $name [tcl::mathfunc::min {*}$values]
  }
  # The root's own share is left out, since it would delay every register.
  set hoisted {}
  dict for {name pin} $pins {
    if {![dict exists $parent $name]} {
      continue
    }
    set above [dict get $least [dict get $parent $name]]
    if {![dict exists $parent [dict get $parent $name]]} {
      set above 0
    }
    dict set hoisted $name [expr {[dict get $least $name] - $above}]
  }
  return [list $hoisted $pins]
}

# One pass delays each group of registers, by gate or by leaf, towards the
# target with whole delay buffers (::delay_cell, ::delay_step apart). A
# group later than the target is left. The target is a quantile of the
# group means, unless one is given. Each pass starts from legal places and
# fresh parasitics (refresh_parasitics, which the stage gives), because the
# delay buffers of one point are inserted on top of each other, and their
# legalization after the last pass put the refill registers 80 ps behind
# the target (run a09 trial).
proc balance_pass {level quantile {fixed ""}} {
  refresh_parasitics
  sta::worst_slack_cmd max

  set groups {}
  set points {}
  foreach pin [register_clock_pins clk_core] {
    set point [expr {$level eq "gate" ? [delay_point $pin] : [leaf_point $pin]}]
    set name  [get_full_name $point]
    dict set points $name $point
    dict lappend groups $name [get_property $pin arrival_max_rise]
  }
  set means {}
  set highs {}
  dict for {name values} $groups {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set sorted_values [lsort -real $values]
    dict set highs $name [lindex $sorted_values [expr {int(0.98 * ([llength $sorted_values] - 1))}]]
  }
  set ceiling [tcl::mathfunc::max {*}[dict values $highs]]
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
  if {$fixed ne ""} {
    set target $fixed
  }

  set counts {}
  dict for {name mean} $means {
    set count [expr {max(0, int(round(($target - $mean) / $::delay_step)))}]
    # A gate whose own subtree spreads widely is delayed only as far as its
    # 98th percentile stays below the latest group's: in run a09 the refill
    # gate got six buffers to bring its mean up, and its late leaves then
    # stood 46 ps above the registers' mean once routed. The leaf passes
    # lift its early leaves instead.
    if {$level eq "gate"} {
      set count [expr {min($count, int(floor(($ceiling - [dict get $highs $name]) / $::delay_step)))}]
    }
    dict set counts $name $count
  }

  # The delay that every group below one clock cell needs goes ahead of
  # that cell instead, as high in the tree as it is common. A clock gate's
  # clock, against which its enable is timed, then comes that much later,
  # and the delay sits on a shared clock path, where the derates cancel. In
  # run a20's tree stage every one of the 16 leaves below lane 5's H gate
  # had a BUFx2 of its own, the gate's clock stood 96 ps ahead of its
  # registers, and every ungated leaf had a chain of five or six.
  lassign [hoist_delays $counts $points] counts points
  set added 0
  dict for {name count} $counts {
    set point [dict get $points $name]
    for {set step 0} {$step < $count} {incr step} {
      lassign [[sta::sta_to_db_pin $point] getAvgXY] found x y
      insert_buffer -buffer_cell $::delay_cell -load_pins [list $point] \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -buffer_name clk_delay -net_name clk_delay_net
      incr added
    }
  }
  incr ::delay_count $added
  puts [format "%s: %s balancing, %d groups from %.1f to %.1f ps, target %.1f ps, %d delay buffers added, %d in all" \
    $::stage $level [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target $added $::delay_count]
  return $target
}

# ----------------------------------------------------------------------------
# Leaf trim on global route parasitics
# ----------------------------------------------------------------------------

# The tree is balanced at SS on placement estimates. On the global route
# the leaves behind long wires come late at FF against those balanced by
# delay buffers, which shrink from SS to FF while wire delay hardly does
# (run a21: 66.6 ps of skew at FF against the 45 ps limit, 55.2 ps at SS
# against 80). Each leaf's mean arrival against all registers' mean comes
# from a one-corner session at SS and at FF (leaf_offsets.tcl), and
#  - a leaf more than trim_early ps early at FF gets one delay buffer, if
#    it then stays within trim_ss_late ps of the mean at SS;
#  - a leaf more than trim_late ps late at FF loses the nearest delay
#    buffer above it whose every register is on such late leaves, if that
#    leaves it within trim_ss_early ps of the mean at SS.
# A buffer adds about 21 ps at SS and 11 ps at FF.
proc read_offsets {file} {
  set offsets {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} {
      continue
    }
    # Database names hold backslashes, so the line is not read as a list.
    if {![regexp {^(\S+) (-?[0-9.]+) ([0-9]+)$} $line -> name offset count]} {
      close $handle
      fail "unreadable line in $file: $line"
    }
    dict set offsets $name $offset
  }
  close $handle
  if {[dict size $offsets] == 0} {
    fail "no leaf in $file"
  }
  return $offsets
}

# The clock cell that drives an instance's clock input, or "".
proc clock_cell_above {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc remove_clock_buffer {inst} {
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

proc trim_leaves {ss_file ff_file} {
  set block [ord::get_db_block]
  set ss [read_offsets $ss_file]
  set ff [read_offsets $ff_file]

  # Leaves below every clock cell, by walking up from each leaf.
  set below {}
  dict for {leaf offset} $ff {
    if {![dict exists $ss $leaf]} {
      fail "leaf $leaf read at FF but not at SS"
    }
    set inst [$block findInst $leaf]
    if {$inst eq "NULL"} {
      fail "leaf $leaf not in the database"
    }
    while {$inst ne ""} {
      dict lappend below [$inst getName] $leaf
      set inst [clock_cell_above $inst]
    }
  }

  set late {}
  set early {}
  dict for {leaf offset} $ff {
    if {$offset > $::trim_late && [dict get $ss $leaf] - $::delay_step > -$::trim_ss_early} {
      dict set late $leaf 1
    } elseif {$offset < -$::trim_early && [dict get $ss $leaf] + $::delay_step < $::trim_ss_late} {
      dict set early $leaf 1
    }
  }

  set removed {}
  dict for {leaf flag} $late {
    set inst [clock_cell_above [$block findInst $leaf]]
    while {$inst ne ""} {
      set all_late 1
      foreach other [dict get $below [$inst getName]] {
        if {![dict exists $late $other]} {
          set all_late 0
          break
        }
      }
      if {!$all_late} {
        break
      }
      if {[string match clk_delay* [$inst getName]]} {
        dict set removed [$inst getName] $inst
        break
      }
      set inst [clock_cell_above $inst]
    }
  }
  dict for {name inst} $removed {
    remove_clock_buffer $inst
  }

  set added 0
  dict for {leaf flag} $early {
    set inst  [$block findInst $leaf]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    lassign [$input getAvgXY] found x y
    insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name clk_trim -net_name clk_trim_net
    incr added
  }
  puts [format "%s: leaf trim, %d leaves early and %d late at FF, %d delay buffers added, %d removed" \
    $::stage [dict size $early] [dict size $late] $added [dict size $removed]]
}
