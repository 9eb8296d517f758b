# ============================================================================
# hand_off.tcl
# LEF abstract and netlist of the final layout
# ============================================================================

source [file dirname [info script]]/setup.tcl

set views    $::env(VIEWS)
set revision $::env(REVISION)

read_db $build/final/final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Monitor window
# ----------------------------------------------------------------------------

# The monitor's keep-out is the block's one hard placement blockage, with
# routing obstructions on M1 to M5 over the same box.
set windows {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend windows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $windows] != 1} {
  fail "expected one hard placement blockage for the monitor, found [llength $windows]"
}
set window [lindex $windows 0]

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $window} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
if {[lsort $blocked] ne {M1 M2 M3 M4 M5}} {
  fail "the monitor window is blocked on [lsort $blocked], not M1 to M5"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every occupied layer, the implants and M1 to M9, is covered whole, so the
# top routes nothing across the block.
set lef $views/$revision.lef
write_abstract_lef -bloat_occupied_layers $lef

# The monitor is placed by the chip inside the block, so the window is cut
# out of the cover on the implant layers and on M1 to M5. M6 and above stay
# covered, since the block routes over the monitor there.
lassign [lmap value $window {expr {double($value) / $dbu}}] left bottom right top
set die      [$block getDieArea]
set width    [expr {double([$die xMax]) / $dbu}]
set height   [expr {double([$die yMax]) / $dbu}]
set frame    [list \
  [list 0 0 $width $bottom] \
  [list 0 $top $width $height] \
  [list 0 $bottom $left $top] \
  [list $right $bottom $width $top]]

set file [open $lef]
set lines [split [read $file] \n]
close $file

set output {}
set in_obs 0
set layer  ""
set window_layer 0
set cut    {}
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set tech_layer [$tech findLayer $layer]
    set window_layer [expr {[$tech_layer getType] eq "IMPLANT" ||
                            ([$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] <= 5)}]
  } elseif {$in_obs && $window_layer && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
    if {abs($x1) > 0.0005 || abs($y1) > 0.0005 || abs($x2 - $width) > 0.0005 || abs($y2 - $height) > 0.0005} {
      fail "the cover on $layer is '[string trim $line]', not the whole die"
    }
    foreach rect $frame {
      lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
    }
    lappend cut $layer
    continue
  } elseif {[string trim $line] eq "END"} {
    set in_obs 0
  }
  lappend output $line
}
if {[lsearch -all -inline -regexp $cut {^M[1-5]$}] ne {M1 M2 M3 M4 M5}} {
  fail "the monitor window was cut out of [join $cut {, }], which misses part of M1 to M5"
}

set file [open $lef w]
puts -nonewline $file [join $output \n]
close $file
puts [format "hand_off: %s, window (%.3f, %.3f) to (%.3f, %.3f) um open on %s" \
  [file tail $lef] $left $bottom $right $top [join $cut {, }]]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fill and tap cells have no signal pin and are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
set netlist $views/$revision.v
write_verilog -remove_cells $physical $netlist
puts "hand_off: [file tail $netlist] without [llength $physical] physical cell types, [file size $netlist] bytes"
