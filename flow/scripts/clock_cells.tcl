# ============================================================================
# clock_cells.tcl
# Clock network cells and latency balancing
# ============================================================================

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

proc driver_of {net} {
  set pins [$net pin_iterator]
  set driver ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set driver $pin
    }
  }
  $pins finish
  return $driver
}

proc delay_point {clock_pin} {
  set leaf [driver_of [$clock_pin net]]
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
    set pin [driver_of [$input net]]
  }
  return [[$leaf instance] find_pin A]
}

proc register_clock_pins {clock} {
  return [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"]
}

# The leaf point of a register is the input of the cell that drives its
# clock pin: a leaf buffer's A or a clock gate's CLK.
proc leaf_point {clock_pin} {
  set leaf [[driver_of [$clock_pin net]] instance]
  if {[string match ICG* [[$leaf liberty_cell] name]]} {
    return [$leaf find_pin CLK]
  }
  return [$leaf find_pin A]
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

  set added 0
  dict for {name mean} $means {
    set count [expr {int(round(($target - $mean) / $::delay_step))}]
    # A gate whose own subtree spreads widely is delayed only as far as its
    # 98th percentile stays below the latest group's: in run a09 the refill
    # gate got six buffers to bring its mean up, and its late leaves then
    # stood 46 ps above the registers' mean once routed. The leaf passes
    # lift its early leaves instead.
    if {$level eq "gate"} {
      set count [expr {min($count, int(floor(($ceiling - [dict get $highs $name]) / $::delay_step)))}]
    }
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
