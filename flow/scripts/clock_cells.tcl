# ============================================================================
# clock_cells.tcl
# Clock network cells, held in place between stages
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
