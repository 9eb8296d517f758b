# ============================================================================
# delay_register_clock.tcl
# Bad input for the clock check: one register clocked late
# ============================================================================

source flow/scripts/setup.tcl

read_libraries
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# The latest clk_core register gets six delay buffers ahead of its clock
# pin, about 130 ps at SS, so the spread grows by that much.
set latest  ""
set arrival 0
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock == 1"] {
  set time [get_property $pin arrival_max_rise]
  if {$latest eq "" || $time > $arrival} {
    set latest  $pin
    set arrival $time
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [[sta::sta_to_db_pin $latest] getAvgXY] found x y
for {set step 0} {$step < 6} {incr step} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $latest] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name selftest_delay -net_name selftest_delay_net
}
puts [format "delayed the clock of %s (%.1f ps) by six buffers" [get_full_name $latest] $arrival]

write_db $::env(COPY)
