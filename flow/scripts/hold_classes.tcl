# ============================================================================
# hold_classes.tcl
# Hold buffers counted by the path they serve
# ============================================================================

# A hold buffer (hold* from repair_timing) serves an SRAM pin when its chain
# of hold buffers ends on a macro, a port input when it starts at an input
# port or its port buffer, a scan hop when it ends on a flop's SI, and other
# paths otherwise, in that order.
proc hold_chain_end {inst} {
  while 1 {
    set net [[$inst findITerm Y] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        set next $load
        continue
      }
      if {[[$load getMaster] isBlock]} {
        return sram
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return scan
      }
    }
    if {$next eq ""} {
      return other
    }
    set inst $next
  }
}

proc hold_chain_start {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return other
    }
    set inst [$driver getInst]
    if {[string match input* [$inst getName]] || [string match scan_in_port_buffer* [$inst getName]]} {
      return port
    }
    if {![string match hold* [$inst getName]]} {
      return other
    }
  }
}

proc hold_buffer_classes {} {
  set counts [dict create scan 0 port 0 sram 0 other 0 cells {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set end [hold_chain_end $inst]
    if {$end eq "sram"} {
      set class sram
    } elseif {[hold_chain_start $inst] eq "port"} {
      set class port
    } else {
      set class $end
    }
    dict incr counts $class
    dict lappend counts cells [[$inst getMaster] getName]
  }
  set masters {}
  foreach master [dict get $counts cells] {
    dict incr masters $master
  }
  return [format "scan %d, port %d, sram %d, other %d; %s" [dict get $counts scan] [dict get $counts port] \
    [dict get $counts sram] [dict get $counts other] [join [lsort -stride 2 -index 1 -integer -decreasing $masters] " "]]
}
