# ============================================================================
# layout_pictures.tcl
# Cells by unit and global route congestion of a database
# ============================================================================

# DATABASE is read; OUT gets units.txt, which scripts/unit_picture.py
# draws, and congestion.png, drawn after a new global route.

source [file dirname [info script]]/../flow/scripts/setup.tcl

read_libraries
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(OUT)
file mkdir $out

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# The netlist is flat, so only registers, clock gates and macros keep their
# unit's name. Other cells are written as logic.
set units {
  {^g_lane}                  ingress
  {^u_(alloc|xbar)}          crossbar
  {^g_bin\\?\[\d+\\?\]\.u_bin} bins
  {^g_bin\\?\[\d+\\?\]\.u_egress} egress
  {^u_spill_(wr|rd)}         spill
  {^u_(ring_node|cfg_cdc)}   ring
}

proc box_line {kind box} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

set file [open $out/units.txt w]
puts $file [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set kind logic
  foreach {pattern unit} $units {
    if {[regexp $pattern [$inst getName]]} {
      set kind $unit
      break
    }
  }
  if {[$master isBlock]} {
    set kind macro_$kind
  }
  puts $file [box_line $kind [$inst getBBox]]
}
# The monitor is the one 15 x 15 um placement blockage.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([um [$box getDX]] - 15.0) < 0.5 && abs([um [$box getDY]] - 15.0) < 0.5} {
    puts $file [box_line monitor $box]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [box_line pin $box]
    }
  }
}
close $file

# ----------------------------------------------------------------------------
# Global route congestion
# ----------------------------------------------------------------------------

# The heat maps of OpenROAD draw only in its window, so the guides of a new
# global route are counted instead: each guide takes one track of its layer
# in every gcell that it covers, against the tracks that the layer adjustment
# leaves in the gcell. guides.txt gives gcell, layer and count for
# scripts/unit_picture.py.
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -allow_congestion

# The gcell is the commonest short side of a guide.
set sides {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr sides [expr {min([$box dx], [$box dy])}]
  }
}
set gcell [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
set demand {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box   [$guide getBox]
    set layer [[$guide getLayer] getName]
    for {set x [expr {[$box xMin] / $gcell}]} {$x < [$box xMax] / $gcell} {incr x} {
      for {set y [expr {[$box yMin] / $gcell}]} {$y < [$box yMax] / $gcell} {incr y} {
        dict incr demand "$x $y $layer"
      }
    }
  }
}
set file [open $out/guides.txt w]
puts $file [format "gcell %.3f" [um $gcell]]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $file [format "pitch %s %.3f %s" [$layer getName] [um [$layer getPitch]] [$layer getDirection]]
  }
}
dict for {key count} $demand {
  puts $file "$key $count"
}
close $file
