# ============================================================================
# scan_swap.tcl
# Swap every synthesized flop for its scan twin
# ============================================================================

source [file dirname [info script]]/setup.tcl

foreach file $lef_files {
  read_lef $file
}
read_libraries
read_verilog $results/1_2_yosys.v
link_design icicle_hrr

set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]

# ----------------------------------------------------------------------------
# Swap DFFHQN for SDFH
# ----------------------------------------------------------------------------

# The scan flop has two more pins, so each flop is rebuilt under its own name.
# SI joins the D net until the chains are stitched, so a flop captures the
# same value whatever scan_en does and no tie cells are needed.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  set inst_name   [$inst getName]
  set clock_net   [[$inst findITerm CLK] getNet]
  set d_net       [[$inst findITerm D] getNet]
  set q_net       [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D]   connect $d_net
  [$scan_flop findITerm SI]  connect $d_net
  [$scan_flop findITerm SE]  connect $scan_en
  if {$q_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $q_net
  }
  incr swapped
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    continue
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[$master isSequential]} {
    fail "[$inst getName] is a $name, which has no scan twin"
  }
}
puts "scan_swap: $swapped flops swapped, $scan_flops scan flops"

write_db $build/1_scan.odb
