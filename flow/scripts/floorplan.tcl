# ============================================================================
# floorplan.tcl
# Outline, macros, monitor keep-out, pins and taps
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build/1_scan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL at 44% utilization of run a04's scan
# netlist (14,686 um2 of cells and 15,561 um2 of macros), with a width 1.4
# times the height, so the core is set here and the utilization of the
# current scan netlist, taken before any buffering, is reported. Revision B
# keeps the width and origin and gives up a strip at the north: its height
# is A's times 44/48 in whole row pairs.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width  0.054
set core_width  310.500
set height_a    221.400
set height_b    203.040
set core_height [expr {$::env(REVISION) eq "icicle_hrr_b" ? $height_b : $height_a}]

# The margin is a whole number of M4 tracks and rows, and leaves the core
# edge clear of the pins.
set margin      2.16
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set die_top_a   [expr {$height_a + 2 * $margin}]
set die_top_b   [expr {$height_b + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Bin b's SRAM sits under g_bin[b], and the two staging SRAMs under
# u_spill_wr and u_spill_rd.
set bin_sram   {}
set stage_sram {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^g_bin\\\[([0-7])\\\]\.} $name -> bin]} {
    dict set bin_sram $bin $inst
  } elseif {[string match u_spill_wr.* $name]} {
    dict set stage_sram write $inst
  } elseif {[string match u_spill_rd.* $name]} {
    dict set stage_sram read $inst
  } else {
    fail "macro $name belongs to no bin or staging buffer"
  }
}
if {[dict size $bin_sram] != 8 || [dict size $stage_sram] != 2} {
  fail "expected 8 bin and 2 staging SRAMs, found [dict size $bin_sram] and [dict size $stage_sram]"
}

set macro_master [[dict get $bin_sram 0] getMaster]
set macro_width  [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]

# Macro origins lie on a 2.16 um grid in y, the least multiple of the row
# height and the M4 pitch, so the left-edge pins land on M4 tracks.
set macro_grid_y 2.16

proc place_sram {inst x y orientation} {
  set x [expr {$::margin + [snap [expr {$x - $::margin}] $::site_width]}]
  set y [expr {$::margin + [snap [expr {$y - $::margin}] $::macro_grid_y]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Bin array: each pair is MY then R0, so that both pin edges face the
# channel between them. Pairs stand back to back.
set array_left   [expr {$margin + 0.37 * $core_width}]
set array_right  [expr {$margin + 0.94 * $core_width}]
set channel      [expr {($array_right - $array_left - 4 * $macro_width) / 2}]
# Columns 1 and 2 stand back to back, so column 2 is set from column 1 on
# the site grid to avoid an overlap from rounding each one alone.
set macro_span   [expr {ceil($macro_width / $site_width) * $site_width}]
set column_1     [expr {$margin + [snap [expr {$array_left + $macro_width + $channel - $margin}] $site_width]}]
set column_x     [list \
  $array_left \
  $column_1 \
  [expr {$column_1 + $macro_span}] \
  [expr {$array_left + 3 * $macro_width + 2 * $channel}]]
set column_orientation {MY R0 MY R0}

# The north row must clear revision B's strip.
set row_standoff 2.16
set south_row_y  [expr {$margin + $row_standoff}]
set north_row_y  [expr {$margin + floor(($height_b - $row_standoff - $macro_height) / $macro_grid_y) * $macro_grid_y}]

for {set bin 0} {$bin < 8} {incr bin} {
  set column [expr {$bin % 4}]
  set y      [expr {$bin < 4 ? $south_row_y : $north_row_y}]
  place_sram [dict get $bin_sram $bin] [lindex $column_x $column] $y [lindex $column_orientation $column]
}

# Staging pair south of the crossbar, write side west, above the rows that
# the AXI4 port registers need.
set crossbar_left  [expr {$margin + 0.08 * $core_width}]
set crossbar_right [expr {$margin + 0.37 * $core_width}]
set pair_width     [expr {2 * $macro_width + $channel}]
set stage_left     [expr {($crossbar_left + $crossbar_right - $pair_width) / 2}]
set stage_y        [expr {$margin + 12.96}]
place_sram [dict get $stage_sram write] $stage_left $stage_y MY
place_sram [dict get $stage_sram read] [expr {$stage_left + $macro_width + $channel}] $stage_y R0

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------

# Fixed in chip coordinates: a third of the die width and half of revision
# A's die height, the same in both revisions.
set monitor_size 15.0
set monitor_x    [expr {$die_width / 3.0 - $monitor_size / 2}]
set monitor_y    [expr {$die_top_a / 2.0 - $monitor_size / 2}]
set monitor_box  [list \
  [expr {round($monitor_x * $dbu)}] \
  [expr {round($monitor_y * $dbu)}] \
  [expr {round(($monitor_x + $monitor_size) * $dbu)}] \
  [expr {round(($monitor_y + $monitor_size) * $dbu)}]]

odb::dbBlockage_create $block {*}$monitor_box
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$monitor_box
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# cut_rows skips placement blockages, so the rows through the monitor are
# split here and their ends get endcaps like a macro's.
lassign $monitor_box monitor_left monitor_bottom monitor_right monitor_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $monitor_bottom || [$box yMin] >= $monitor_top} {
    continue
  }
  if {[$box xMax] <= $monitor_left || [$box xMin] >= $monitor_right} {
    continue
  }
  set site    [$row getSite]
  set pitch   [$site getWidth]
  set name    [$row getName]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set left_sites  [expr {($monitor_left - $row_x) / $pitch}]
  set right_x     [expr {$row_x + int(ceil(double($monitor_right - $row_x) / $pitch)) * $pitch}]
  set right_sites [expr {([$box xMax] - $right_x) / $pitch}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $spacing
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $spacing
  }
}

tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $halo \
  -halo_width_y   $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West, east and south pins stay below revision B's die top, so revision B
# keeps them where they are. North pins follow the north edge.
set pin_bottom  [expr {$margin + 2.16}]
set pin_top     [expr {$die_top_b - $margin - 2.16}]
set track_pitch 0.048

# place_pin takes the centre of the pin, which sits half a pin length inside
# the die edge.
proc place_edge {names edge start pitch} {
  set length 0.192
  set inset  [expr {$length / 2}]
  switch $edge {
    west  { set layer M4; set size [list $length 0.024] }
    east  { set layer M4; set size [list $length 0.024] }
    south { set layer M5; set size [list 0.024 $length] }
    north { set layer M5; set size [list 0.024 $length] }
  }
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list $inset $position] }
      east  { set location [list [expr {$::die_width - $inset}] $position] }
      south { set location [list $position $inset] }
      north { set location [list $position [expr {$::die_height - $inset}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
}

proc bus {name high low} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spread lane or engine groups evenly over the edge, lane 0 south, with each
# group's pins contiguous at a whole number of tracks.
proc place_lanes {prefix valid ready edge} {
  set slot   [expr {($::pin_top - $::pin_bottom) / 8.0}]
  set tracks [expr {int($slot / 130 / $::track_pitch)}]
  set pitch  [expr {$tracks * $::track_pitch}]
  for {set lane 0} {$lane < 8} {incr lane} {
    set names [list "$valid\[$lane\]" "$ready\[$lane\]"]
    lappend names {*}[bus ${prefix}_key [expr {64 * $lane + 63}] [expr {64 * $lane}]]
    lappend names {*}[bus ${prefix}_payload [expr {64 * $lane + 63}] [expr {64 * $lane}]]
    set span  [expr {([llength $names] - 1) * $pitch}]
    set start [expr {$::pin_bottom + $lane * $slot + ($slot - $span) / 2}]
    set start [expr {0.012 + [snap [expr {$start - 0.012}] $::track_pitch]}]
    place_edge $names $edge $start $pitch
  }
}

# ingress and egress
place_lanes ing ing_valid ing_ready west
place_lanes egr egr_valid egr_ready east

# AXI4, write channels west over the write staging SRAM, read channels east
set axi [list \
  {*}[bus axi_awid 3 0] {*}[bus axi_awaddr 47 0] {*}[bus axi_awlen 7 0] axi_awvalid axi_awready \
  {*}[bus axi_wdata 255 0] {*}[bus axi_wstrb 31 0] axi_wlast axi_wvalid axi_wready \
  {*}[bus axi_bid 3 0] {*}[bus axi_bresp 1 0] axi_bvalid axi_bready \
  {*}[bus axi_arid 3 0] {*}[bus axi_araddr 47 0] {*}[bus axi_arlen 7 0] axi_arvalid axi_arready \
  {*}[bus axi_rid 3 0] {*}[bus axi_rdata 255 0] {*}[bus axi_rresp 1 0] axi_rlast axi_rvalid axi_rready]
set axi_tracks [expr {int(($crossbar_right - $crossbar_left) / [llength $axi] / $track_pitch)}]
set axi_pitch  [expr {$axi_tracks * $track_pitch}]
set axi_start  [expr {($crossbar_left + $crossbar_right - ([llength $axi] - 1) * $axi_pitch) / 2}]
place_edge $axi south [expr {0.012 + [snap [expr {$axi_start - 0.012}] $track_pitch]}] $axi_pitch

# ring, clocks, resets and scan over the crossbar
set north [list \
  {*}[bus ring_node_id 3 0] ring_i_valid {*}[bus ring_i_flit 49 0] \
  ring_o_valid {*}[bus ring_o_flit 49 0] rst_ring_n clk_ring \
  scan_en {*}[bus scan_in 16 0] {*}[bus scan_out 16 0] rst_core_n]
set north_pitch [expr {4 * $track_pitch}]
place_edge $north north [expr {0.012 + [snap [expr {$crossbar_left - 0.012}] $track_pitch]}] $north_pitch

# clk_core enters above the die's centre, where its tree's root stands, so
# that the trunk runs straight down. From the ring pins, 56 um west of the
# centre, the trunk took 153 ps at SS to reach the root (tree trial c4).
place_edge clk_core north [expr {0.012 + [snap [expr {$die_width / 2 - 0.012}] $track_pitch]}] $north_pitch

# Every port must have been placed by the lists above.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "port [$bterm getName] has no place"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $build/2_floorplan.odb
