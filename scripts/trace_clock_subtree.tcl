# ============================================================================
# trace_clock_subtree.tcl
# Wire delays of a clock gate's subtree
# ============================================================================

# DATABASE is a global route database and GATE a pattern for the clock
# gates' names. Each net of the subtree is printed with its slowest wire at
# SS, on the tree stage's placement estimate and then on the parasitics of
# a new global route.

source [file dirname [info script]]/../flow/scripts/setup.tcl
source [file dirname [info script]]/../flow/scripts/sta_procs.tcl
set_thread_count 3

read_two_corners

read_db $::env(DATABASE)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $::env(GATE) [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  fail "no clock gate matches $::env(GATE)"
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc trace_net {net depth} {
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  # Bounding box of the loads, in um
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend xs [expr {$x / 1000.0}]
    lappend ys [expr {$y / 1000.0}]
  }
  lassign [$driver getAvgXY] found x y

  # Slowest wire
  set start [get_property [sta_pin $driver] arrival_max_rise]
  set worst 0.0
  set worst_load ""
  foreach load $loads {
    set delay [expr {[get_property [sta_pin $load] arrival_max_rise] - $start}]
    if {$delay > $worst} {
      set worst $delay
      set worst_load [[$load getInst] getName]
    }
  }

  puts [format "%s%s driver %s at %.1f, %.1f um, %d loads over %.1f-%.1f x %.1f-%.1f um, slowest wire %.1f ps to %s" \
    [string repeat "  " $depth] [$net getName] [[$driver getInst] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [llength $loads] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$ys] $worst $worst_load]

  foreach load $loads {
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        trace_net [$iterm getNet] [expr {$depth + 1}]
      }
    }
  }
}

estimate_parasitics -placement
puts "placement estimate"
foreach gate $gates {
  trace_net [[$gate findITerm GCLK] getNet] 0
}

global_route
estimate_parasitics -global_routing
puts "global route parasitics"
foreach gate $gates {
  trace_net [[$gate findITerm GCLK] getNet] 0
}
