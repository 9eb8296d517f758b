# ============================================================================
# tree_relocate.tcl
# Gated subtree buffers to the middle of their loads
# ============================================================================

# The tree builder centres clusters on the SRAMs, and legalization moves
# those buffers to free rows far from their loads (run a11: the refill
# subtree's first levels at the die's south edge). Each buffer of a gated
# subtree is moved, deepest level first, to the middle of its loads'
# bounding box when it stands more than 15 um from it; legalization then
# finds the nearest free place. The clk_core trunk stays where the tree
# builder put it: moving its buffers too (trial t9) made the tree 38 ps
# later at the median and wider.
#
# To be sourced by the tree stage after the tree builder and driver_of,
# ahead of the latency balancing. Tree trial t10 ran it on run a09's scanned
# placement: register spread on a global route of the tree alone 49.1 ps
# at SS and 50.8 ps at FF, against 67.8 and 61.2 for the stage's tree of
# commit 123d4b4. cts.tcl does not source it yet.
proc tree_depth {inst} {
  set depth 0
  set pin [[sta::find_instance [string map {\\ {}} [$inst getName]]] find_pin A]
  while {$pin ne "" && $pin ne "NULL"} {
    set driver [driver_of [$pin net]]
    if {$driver eq "" || [$driver is_top_level_port]} {
      break
    }
    incr depth
    set upstream [$driver instance]
    set pin [$upstream find_pin A]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [$upstream find_pin CLK]
    }
  }
  return $depth
}

set relocate_limit 15.0
set buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && ![string match *clk_core* [$inst getName]]} {
    lappend buffers [list [tree_depth $inst] $inst]
  }
}
set moved 0
foreach entry [lsort -integer -decreasing -index 0 $buffers] {
  set inst [lindex $entry 1]
  set net  [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [[$inst findITerm Y] getAvgXY] found x y
  set distance [expr {(abs($x - $cx) + abs($y - $cy)) / double($dbu)}]
  if {$distance > $relocate_limit} {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {int($cx - $width / 2)}] [expr {int($cy)}]
    $inst setPlacementStatus PLACED
    incr moved
    puts [format "cts: %s moved %.1f um to %.1f, %.1f" [$inst getName] $distance [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  }
}
detailed_placement
puts "cts: $moved tree buffers moved to the middle of their loads"
