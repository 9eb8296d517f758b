# ============================================================================
# pdn.tcl
# Power grid from M1 rails to the M8 and M9 mesh
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build/2_floorplan.odb

set block [ord::get_db_block]

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# mesh
# M8 runs the same way as M6, so each M8 strap lies over an M6 strap of its
# own net (offset 0.35 um, spacing 4.0 um). They are joined through M7, whose
# straps are cut back to pads under M8 once pdngen has placed the vias.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.0 -pitch 21.6 -offset 0.35 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0 -extend_to_boundary

# Wider cut pitches keep the V6 and V8 arrays within the spacing rules that
# the default via arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 stripes under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# M7 back to via landings
# ----------------------------------------------------------------------------

# pdngen joins only layers that cross, so M6 reaches M8 through full M7
# straps. Each strap is cut back to the pads under the M8 straps of its net,
# and the V6 vias left outside them go too, which frees M7 for signals.
set m7 [[ord::get_db_tech] findLayer M7]
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bands {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend bands [list [$box yMin] [$box yMax]]
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach band $bands {
          if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
            set inside 1
          }
        }
        if {!$inside} {
          odb::dbSBox_destroy $box
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        foreach band $bands {
          lassign $band low high
          if {$high > $y1 && $low < $y2} {
            odb::dbSBox_create $swire $m7 $x1 [expr {max($low, $y1)}] $x2 [expr {min($high, $y2)}] $shape
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} {
    fail "power grid check failed on $net"
  }
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_db $build/3_pdn.odb
