# ============================================================================
# delay_register_clock.tcl
# Bad input for the clock check: one register clocked late
# ============================================================================

source flow/scripts/setup.tcl

read_libraries
read_db $::env(DATABASE)

# Six delay buffers ahead of one register's clock pin put it about 130 ps
# behind its neighbours at SS, past every skew limit of the check.
set block    [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
set clock_pin [sta::find_pin "[$register getName]/CLK"]
lassign [[$register findITerm CLK] getAvgXY] found x y
set dbu [$block getDbUnitsPerMicron]
for {set step 0} {$step < 6} {incr step} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $clock_pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name selftest_delay -net_name selftest_delay_net
}
puts "delayed the clock of [$register getName] by six buffers"

write_db $::env(COPY)
