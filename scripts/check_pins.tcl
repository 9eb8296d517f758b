# ============================================================================
# check_pins.tcl
# Pins, macros and monitor of revision B against revision A
# ============================================================================

# REFERENCE is revision A's layout and LAYOUT revision B's. Each is read
# into a database of its own, so every position compared comes from a
# layout and none from the flow's settings.
set reference $::env(REFERENCE)
set layout    $::env(LAYOUT)

set errors 0

proc mismatch {message} {
  puts "FAIL  $message"
  incr ::errors
}

# The die, {name {edge {layer xmin ymin xmax ymax} ...}} for every signal
# port, and the place of every macro and hard placement blockage (the
# monitor).
proc read_pins {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set die   [$block getDieArea]
  set pins  {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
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
    dict set pins [$bterm getName] [list $edge [lsort $shapes]]
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set fixed [$inst getName] [list [$inst getOrient] [$box xMin] [$box yMin]]
    }
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set fixed "hard placement blockages" [lsort $blockages]
  set outline [list [$die xMin] [$die yMin] [$die xMax]]
  set result  [list [$block getDbUnitsPerMicron] [$die dy] $outline $pins $fixed]
  odb::dbDatabase_destroy $db
  return $result
}

lassign [read_pins $reference] dbu height_a outline_a pins_a fixed_a
lassign [read_pins $layout] dbu_b height_b outline_b pins_b fixed_b
if {$dbu != $dbu_b} {
  mismatch "database units differ: $dbu against $dbu_b"
}
if {$outline_b ne $outline_a} {
  mismatch "the die's origin and width are {$outline_b}, not {$outline_a}"
}
set shift [expr {$height_b - $height_a}]
puts [format "check_pins: %s against %s, die height %.3f and %.3f um, north shift %.3f um" \
  $layout $reference [expr {double($height_a) / $dbu}] [expr {double($height_b) / $dbu}] [expr {double($shift) / $dbu}]]

# ----------------------------------------------------------------------------
# Ports and edges
# ----------------------------------------------------------------------------

foreach name [dict keys $pins_a] {
  if {![dict exists $pins_b $name]} {
    mismatch "$name is missing from the layout"
  }
}
foreach name [dict keys $pins_b] {
  if {![dict exists $pins_a $name]} {
    mismatch "$name is not in the reference"
  }
}

foreach {label pins} [list reference $pins_a layout $pins_b] {
  set counts {west 0 east 0 south 0 north 0 none 0}
  dict for {name pin} $pins {
    dict incr counts [lindex $pin 0]
  }
  puts [format "  %-9s  west %4d  east %4d  south %4d  north %4d  off edge %d" $label {*}[dict values $counts]]
}
dict for {name pin} $pins_a {
  if {[lindex $pin 0] eq "none"} {
    mismatch "$name lies on no edge of the reference"
  }
}

# ----------------------------------------------------------------------------
# West, east and south pins
# ----------------------------------------------------------------------------

set fixed 0
dict for {name pin} $pins_a {
  lassign $pin edge shapes
  if {$edge ni {west east south} || ![dict exists $pins_b $name]} {
    continue
  }
  lassign [dict get $pins_b $name] edge_b shapes_b
  if {$edge_b ne $edge} {
    mismatch "$name is on the $edge_b edge, not $edge"
  } elseif {$shapes_b ne $shapes} {
    mismatch "$name is at {$shapes_b}, not {$shapes}"
  } else {
    incr fixed
  }
}
puts "  $fixed west, east and south pins with identical layer and shape"

# ----------------------------------------------------------------------------
# North pins
# ----------------------------------------------------------------------------

# Each north pin keeps its layer, x and size and moves down with the edge,
# and the pins keep their order from west to east.
set moved 0
set order_a {}
set order_b {}
dict for {name pin} $pins_a {
  lassign $pin edge shapes
  if {$edge ne "north" || ![dict exists $pins_b $name]} {
    continue
  }
  lassign [dict get $pins_b $name] edge_b shapes_b
  set expected {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    lappend expected [list $layer $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]]
  }
  if {$edge_b ne "north"} {
    mismatch "$name is on the $edge_b edge, not north"
  } elseif {[lsort $expected] ne $shapes_b} {
    mismatch "$name is at {$shapes_b}, not {[lsort $expected]}"
  } else {
    incr moved
  }
  lappend order_a [list [lindex $shapes 0 1] $name]
  lappend order_b [list [lindex $shapes_b 0 1] $name]
}
set order_a [lmap entry [lsort -integer -index 0 $order_a] {lindex $entry 1}]
set order_b [lmap entry [lsort -integer -index 0 $order_b] {lindex $entry 1}]
for {set position 0} {$position < [llength $order_a]} {incr position} {
  set name_a [lindex $order_a $position]
  set name_b [lindex $order_b $position]
  if {$name_a ne $name_b} {
    mismatch "north pin $position from the west is $name_b, not $name_a"
  }
}
puts "  $moved north pins moved down by the die height difference, order of [llength $order_b] compared"

# ----------------------------------------------------------------------------
# Macros and monitor
# ----------------------------------------------------------------------------

# Both stay at their chip coordinates.
dict for {name place} $fixed_a {
  if {![dict exists $fixed_b $name]} {
    mismatch "$name is missing from the layout"
  } elseif {[dict get $fixed_b $name] ne $place} {
    mismatch "$name is at {[dict get $fixed_b $name]}, not {$place}"
  }
}
dict for {name place} $fixed_b {
  if {![dict exists $fixed_a $name]} {
    mismatch "$name is not in the reference"
  }
}
puts "  [expr {[dict size $fixed_a] - 1}] macros and [llength [dict get $fixed_a {hard placement blockages}]] hard placement blockage compared"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$errors > 0} {
  puts "check_pins: $errors mismatches"
  exit 1
}
puts "check_pins: all pins, macros and blockages match"
