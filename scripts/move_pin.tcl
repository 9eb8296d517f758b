# ============================================================================
# move_pin.tcl
# Bad input for the pin check: one south pin moved
# ============================================================================

read_db $::env(DATABASE)

set block [ord::get_db_block]
set die   [$block getDieArea]

# The westmost south pin moves one M5 track east.
set chosen ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [[$bterm getBBox] yMin] != [$die yMin]} {
    continue
  }
  if {$chosen eq "" || [[$bterm getBBox] xMin] < [[$chosen getBBox] xMin]} {
    set chosen $bterm
  }
}

set step [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
foreach bpin [$chosen getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
    lassign $shape x1 y1 x2 y2
    odb::dbBox_create $bpin $layer [expr {$x1 + $step}] $y1 [expr {$x2 + $step}] $y2
  }
}
puts "moved [$chosen getName] by $step database units"

write_db $::env(COPY)
