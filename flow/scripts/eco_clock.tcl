# ============================================================================
# eco_clock.tcl
# Clock balance of the ECO stage, on extracted parasitics
# ============================================================================

# Sourced twice by eco.tcl once the routed layout's parasitics are read at
# the slow and the fast corner, with every existing cell locked: with
# eco_clock_part "remove" for step 1 below, before the incremental global
# route starts, and with "delay" for step 2 once it has started. Removing a
# buffer deletes its output net, and with the incremental route running
# that stopped the stage with GRT-0703 ("No segment was found in the
# routing that connects to the pin position") on run a11's route.
#
# The tree was balanced on placement estimates, which read some long clock
# wires up to 56 ps slower than they are once routed. Run a09's routed
# registers therefore spread from 552.6 to 646.6 ps at SS (94.0 ps against
# 80) and from 348.6 to 431.1 ps at FF (82.4 against 45). The late end is
# the refill registers, whose own subtree spreads by 55 ps and reads 51 ps
# above the mean at FF, since its long wires do not speed up with the cells.
#
# Two steps bring the registers together at both corners:
#   1. a leaf buffer, and then a clock gate, whose latest registers lie
#      more than half a delay buffer beyond the 99th percentile of all
#      registers loses delay buffers from the chain that the tree stage put
#      ahead of it;
#   2. every group of registers that shares a leaf buffer or clock gate and
#      arrives early gets whole delay buffers ahead of that leaf, towards a
#      target a window below the latest group, at whichever corner needs
#      more, but never past the latest group at the other corner.
# Run a11's routed registers spread from 468.0 to 617.4 ps at SS, but 99.5%
# of them lay below 528.1 ps: the late ones are one refill leaf, whose net
# from the subtree's second level runs 110 ps round the SRAMs into two
# chain buffers. With only gate chains shortened, step 2 gave 3,255 delay
# buffers to 2,094 of 2,112 leaf groups, and the incremental global route
# of them had not ended after 90 minutes. The windows leave 30 ps at SS and
# 13 ps at FF of the clock check's skew limits (80 and 45 ps) for the
# error of the placement estimates on new nets.
# Arrivals at SS are the late ones of the slow corner. At FF the early
# arrivals of the fast corner are read and scaled by 1.05 / 0.95, which
# gives the late ones that the clock check reads.

set eco_clock_cell    BUFx2_ASAP7_75t_L
set eco_clock_window  {slow 50.0 fast 32.0}
set eco_clock_scale   [list slow 1.0 fast [expr {1.05 / 0.95}]]
if {![info exists eco_clock_correction]} {
  set eco_clock_correction {}
}

proc eco_driver_of {net} {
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

# Late arrival at SS and at FF, in the units of the clock check.
proc eco_arrivals {pin} {
  set arrivals [list slow [get_property $pin arrival_max_rise] \
                     fast [expr {[get_property $pin arrival_min_rise] * [dict get $::eco_clock_scale fast]}]]
  set name [get_full_name $pin]
  if {[dict exists $::eco_clock_correction $name]} {
    foreach corner {slow fast} {
      dict set arrivals $corner [expr {[dict get $arrivals $corner] + [dict get $::eco_clock_correction $name $corner]}]
    }
  }
  return $arrivals
}

proc eco_register_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock == 1"] {
    if {[[[$pin instance] liberty_cell] name] ne "fakeram7_64x256"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_quantile {values quantile} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
}

# The clock gate above a register, or "" for an ungated one.
proc eco_gate_of {clock_pin} {
  set pin [eco_driver_of [$clock_pin net]]
  while {$pin ne "" && ![$pin is_top_level_port]} {
    set inst [$pin instance]
    if {[string match ICG* [[$inst liberty_cell] name]]} {
      return $inst
    }
    set input [$inst find_pin A]
    if {$input eq "NULL" || $input eq ""} {
      return ""
    }
    set pin [eco_driver_of [$input net]]
  }
  return ""
}

# The input of the cell that drives a register's clock pin.
proc eco_leaf_point {clock_pin} {
  set leaf [[eco_driver_of [$clock_pin net]] instance]
  if {[string match ICG* [[$leaf liberty_cell] name]]} {
    return [$leaf find_pin CLK]
  }
  return [$leaf find_pin A]
}

proc eco_clock_spread {} {
  set values {slow {} fast {}}
  foreach pin [eco_register_pins] {
    dict for {corner time} [eco_arrivals $pin] {
      dict lappend values $corner $time
    }
  }
  set spread {}
  foreach corner {slow fast} {
    set list [dict get $values $corner]
    dict set spread $corner [list [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
  }
  return $spread
}

# Clock delay buffers that drive one load alone, ahead of a point of the
# tree (a leaf buffer's input or a clock gate's clock pin), nearest first,
# each with the delay that it adds at SS and FF up to the next pin.
proc eco_chain_ahead {point} {
  set chain {}
  set load  $point
  while {1} {
    set driver [eco_driver_of [$load net]]
    if {$driver eq "" || [$driver is_top_level_port]} {
      break
    }
    set buffer [$driver instance]
    if {![string match clk_delay* [get_name $buffer]]} {
      break
    }
    set out_net [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
    if {[llength [$out_net getITerms]] != 2} {
      break
    }
    set input [$buffer find_pin A]
    set delays {}
    foreach corner {slow fast} {
      dict set delays $corner [expr {[dict get [eco_arrivals $load] $corner] - [dict get [eco_arrivals $input] $corner]}]
    }
    lappend chain [list [get_full_name $buffer] $delays]
    set load $input
  }
  return $chain
}

# Takes delay buffers out of the chain ahead of a point while the latest of
# its registers lies more than half a buffer's delay beyond the 99th
# percentile at either corner. Returns the delay saved at each corner.
proc eco_shorten_chain {point registers} {
  set saved {slow 0.0 fast 0.0}
  foreach link [eco_chain_ahead $point] {
    lassign $link buffer_name delays
    set late 0
    foreach corner {slow fast} {
      set latest [tcl::mathfunc::max {*}[lmap pin $registers {
        expr {[dict get $::eco_clock_pre $pin $corner] - [dict get $::eco_clock_saved $pin $corner]}
      }]]
      set over [expr {$latest - [dict get $saved $corner] - [dict get $::eco_clock_p99 $corner]}]
      if {$over > 0.5 * [dict get $delays $corner]} {
        set late 1
      }
    }
    if {!$late} {
      break
    }
    # The resizer takes the buffer out and joins its input net to its load.
    remove_buffers [list $buffer_name]
    if {[get_cells -quiet $buffer_name] ne ""} {
      fail "eco_clock: remove_buffers left $buffer_name in place"
    }
    foreach corner {slow fast} {
      dict set saved $corner [expr {[dict get $saved $corner] + [dict get $delays $corner]}]
    }
    incr ::eco_clock_removed
  }
  if {[dict get $saved slow] > 0.0 || [dict get $saved fast] > 0.0} {
    foreach pin $registers {
      foreach corner {slow fast} {
        dict set ::eco_clock_saved $pin $corner [expr {[dict get $::eco_clock_saved $pin $corner] + [dict get $saved $corner]}]
      }
    }
    lappend ::eco_clock_merged [sta::sta_to_db_pin $point]
  }
}

if {$eco_clock_part eq "remove"} {
  set eco_clock_before [eco_clock_spread]
  set eco_clock_merged {}
  set eco_clock_removed 0

  # ----------------------------------------------------------------------------
  # 1. Late leaves and gates lose delay buffers
  # ----------------------------------------------------------------------------

  # Arrivals before any change, by register clock pin, and the registers
  # below each leaf point and each clock gate.
  set eco_clock_pre   {}
  set eco_clock_saved {}
  set eco_clock_pins  {}
  set all    {slow {} fast {}}
  set leaves {}
  set gates  {}
  set points {}
  foreach pin [eco_register_pins] {
    set name [get_full_name $pin]
    set arrivals [eco_arrivals $pin]
    dict set eco_clock_pre $name $arrivals
    dict set eco_clock_pins $name $pin
    dict set eco_clock_saved $name {slow 0.0 fast 0.0}
    dict for {corner time} $arrivals {
      dict lappend all $corner $time
    }
    set point [eco_leaf_point $pin]
    dict set points [get_full_name $point] $point
    dict lappend leaves [get_full_name $point] $name
    set gate [eco_gate_of $pin]
    if {$gate ne ""} {
      set point [$gate find_pin CLK]
      dict set points [get_full_name $point] $point
      dict lappend gates [get_full_name $point] $name
    }
  }
  set eco_clock_p99 [dict create slow [eco_quantile [dict get $all slow] 0.99] fast [eco_quantile [dict get $all fast] 0.99]]

  # Leaves first, since a late leaf below an ordinary gate would otherwise
  # take the whole gate's subtree early; then gates, with what the leaves
  # saved counted. A leaf point that is a gate's clock pin is walked again
  # as a gate, from what is left of its chain.
  dict for {name registers} $leaves {
    eco_shorten_chain [dict get $points $name] $registers
  }
  dict for {name registers} $gates {
    eco_shorten_chain [dict get $points $name] $registers
  }

  # A joined net is estimated from placement, which reads long clock wires
  # fast (run a11: 32.0 ps for 112.8 extracted). The registers below a
  # shortened chain are therefore read from here on as their arrival before
  # the change less the delay of the buffers taken out, plus whatever later
  # changes add.
  set eco_clock_correction {}
  dict for {name saved} $eco_clock_saved {
    if {[dict get $saved slow] == 0.0 && [dict get $saved fast] == 0.0} {
      continue
    }
    set now [eco_arrivals [dict get $eco_clock_pins $name]]
    foreach corner {slow fast} {
      dict set eco_clock_correction $name $corner \
        [expr {[dict get $eco_clock_pre $name $corner] - [dict get $saved $corner] - [dict get $now $corner]}]
    }
  }
}

if {$eco_clock_part eq "delay"} {
  # ----------------------------------------------------------------------------
  # 2. Early leaves gain delay buffers
  # ----------------------------------------------------------------------------

  # One delay buffer's delay at each corner: the median over the chain
  # buffers that the tree stage placed.
  set samples {slow {} fast {}}
  foreach inst [get_cells clk_delay*] {
    set in  [eco_arrivals [$inst find_pin A]]
    set out [eco_arrivals [$inst find_pin Y]]
    foreach corner {slow fast} {
      dict lappend samples $corner [expr {[dict get $out $corner] - [dict get $in $corner]}]
    }
  }
  if {[llength [dict get $samples slow]] == 0} {
    fail "eco_clock: no clock delay buffer found to measure"
  }
  set step [dict create slow [eco_quantile [dict get $samples slow] 0.5] fast [eco_quantile [dict get $samples fast] 0.5]]

  set groups {}
  set points {}
  foreach pin [eco_register_pins] {
    set point [eco_leaf_point $pin]
    set name  [get_full_name $point]
    dict set points $name $point
    dict for {corner time} [eco_arrivals $pin] {
      dict lappend groups [list $name $corner] $time
    }
  }
  set means  {}
  set highs  {}
  set latest {slow 0.0 fast 0.0}
  dict for {key values} $groups {
    lassign $key name corner
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set highs $key [tcl::mathfunc::max {*}$values]
    dict set latest $corner [expr {max([dict get $latest $corner], [dict get $highs $key])}]
  }

  # A group is delayed by whole buffers towards the target of the corner that
  # needs more, as long as its latest register stays below the latest of all
  # at both corners.
  set eco_clock_delays 0
  set eco_clock_groups 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name point} $points {
    set count 0
    set limit 1000
    foreach corner {slow fast} {
      set key    [list $name $corner]
      set target [expr {[dict get $latest $corner] - [dict get $eco_clock_window $corner]}]
      set count  [expr {max($count, int(round(($target - [dict get $means $key]) / [dict get $step $corner])))}]
      set limit  [expr {min($limit, int(floor(([dict get $latest $corner] - [dict get $highs $key]) / [dict get $step $corner])))}]
    }
    set count [expr {min($count, $limit)}]
    if {$count <= 0} {
      continue
    }
    lassign [[sta::sta_to_db_pin $point] getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $eco_clock_cell -load_pins [list $point] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_clock_delay -net_name eco_clock_delay_net
      incr eco_clock_delays
    }
    incr eco_clock_groups
  }

  # The new delay nets are a few microns long each. With the clock's
  # non-default rule (double spacing) the incremental global route of run
  # a11's 3,255 of them ran over 55 minutes on one thread, dropping the
  # rule from one net at a time to reduce congestion, so they get none.
  foreach net [[ord::get_db_block] getNets] {
    if {[string match eco_clock_delay_net* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  set eco_clock_after [eco_clock_spread]
  set eco_clock_summary [format "clock: %d delay buffers removed from late chains, %d of %d leaf groups delayed by %d buffers (step %.1f ps at SS, %.1f at FF); registers %.1f to %.1f ps at SS and %.1f to %.1f at FF before, %.1f to %.1f and %.1f to %.1f after, on placement estimates for the new nets" \
    $eco_clock_removed $eco_clock_groups [dict size $points] $eco_clock_delays [dict get $step slow] [dict get $step fast] \
    {*}[dict get $eco_clock_before slow] {*}[dict get $eco_clock_before fast] \
    {*}[dict get $eco_clock_after slow] {*}[dict get $eco_clock_after fast]]
  puts "eco: $eco_clock_summary"
}
