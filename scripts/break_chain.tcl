# ============================================================================
# break_chain.tcl
# Bad input for the floorplan check: one scan chain cut
# ============================================================================

read_db $::env(DATABASE)

# The first scan flop fed by another flop loses its scan input, which cuts
# its chain in two.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm SI]
  set net   [$input getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  $input disconnect
  puts "cut the scan input of [$inst getName] from [$net getName]"
  break
}

write_db $::env(COPY)
