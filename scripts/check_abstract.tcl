# ============================================================================
# check_abstract.tcl
# LEF abstract against the final layout
# ============================================================================

read_db $::env(DATABASE)
read_lef $::env(ABSTRACT)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set die    [$block getDieArea]
set master [[ord::get_db] findMaster [$block getName]]
set errors 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::errors
  }
}

if {$master eq "NULL"} {
  puts "FAIL  $::env(ABSTRACT) holds no macro [$block getName]"
  exit 1
}

check {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0} \
  "macro size [$master getWidth] x [$master getHeight] equals the die [$die dx] x [$die dy]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc shapes {boxes} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort -unique $found]
}

set edges {west 0 east 0 south 0 north 0 none 0 supply 0}
set wrong 0
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set box   [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set edge supply
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge none
  }
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    puts "      $name is missing from the abstract"
    incr wrong
    continue
  }
  set layout_shapes {}
  foreach bpin [$bterm getBPins] {
    lappend layout_shapes {*}[$bpin getBoxes]
  }
  set abstract_shapes {}
  foreach mpin [$mterm getMPins] {
    lappend abstract_shapes {*}[$mpin getGeometry]
  }
  if {[shapes $layout_shapes] ne [shapes $abstract_shapes]} {
    puts "      $name is at {[lrange [shapes $abstract_shapes] 0 3]} in the abstract, {[lrange [shapes $layout_shapes] 0 3]} in the layout"
    incr wrong
    continue
  }
  dict incr edges $edge
}
check {$wrong == 0 && [llength [$master getMTerms]] == [llength [$block getBTerms]]} \
  "[llength [$master getMTerms]] abstract pins on the layout's [llength [$block getBTerms]] ports, same layer and shape\
   (west [dict get $edges west], east [dict get $edges east], south [dict get $edges south],\
   north [dict get $edges north], off edge [dict get $edges none], supply [dict get $edges supply]; $wrong differ)"

# ----------------------------------------------------------------------------
# Monitor window
# ----------------------------------------------------------------------------

set windows {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend windows [$blockage getBBox]
  }
}
check {[llength $windows] == 1} "the layout holds one hard placement blockage, the monitor ([llength $windows] found)"
set window [lindex $windows 0]
lassign [list [$window xMin] [$window yMin] [$window xMax] [$window yMax]] window_left window_bottom window_right window_top

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Each layer is cut at every rectangle edge, and each piece is judged at its
# centre: covered everywhere on the die, but open over the monitor on M1 to
# M5.
foreach level {1 2 3 4 5 6 7} {
  set layer  [$tech findRoutingLayer $level]
  set name   [$layer getName]
  set rects  {}
  set xs     [list [$die xMin] [$die xMax] $window_left $window_right]
  set ys     [list [$die yMin] [$die yMax] $window_bottom $window_top]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]

  set open_on_die   0
  set covered_hole  0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      if {$x < [$die xMin] || $x > [$die xMax] || $y < [$die yMin] || $y > [$die yMax]} {
        continue
      }
      set covered 0
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          set covered 1
          break
        }
      }
      set in_window [expr {$x > $window_left && $x < $window_right && $y > $window_bottom && $y < $window_top}]
      if {$level <= 5 && $in_window} {
        incr covered_hole $covered
      } elseif {!$covered} {
        incr open_on_die
      }
    }
  }
  if {$level <= 5} {
    check {$open_on_die == 0 && $covered_hole == 0} \
      "$name obstructions cover the die but the monitor window ($open_on_die open pieces, $covered_hole over the window)"
  } else {
    check {$open_on_die == 0} "$name obstructions cover the die, monitor window included ($open_on_die open pieces)"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$errors > 0} {
  puts "check_abstract: $errors failed"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
puts [format "check_abstract: all passed, monitor window (%.3f, %.3f) to (%.3f, %.3f) um open on M1 to M5" \
  {*}[lmap value [list $window_left $window_bottom $window_right $window_top] {expr {double($value) / $dbu}}]]
