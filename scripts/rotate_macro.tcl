# ============================================================================
# rotate_macro.tcl
# Bad input for the floorplan check: one macro turned R180
# ============================================================================

read_db $::env(DATABASE)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "rotated [$inst getName] to R180"
    break
  }
}

write_db $::env(COPY)
