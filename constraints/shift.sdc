# ============================================================================
# shift.sdc
# Scan shift mode constraints (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes SI, and every clock gate is held open by its test
# enable, so the chains shift on both clocks.
set_case_analysis 1 [get_ports scan_en]

# scan_en is constant in both modes, so no timing check reaches its tree.
# The flow builds that tree with at most 24 loads on each buffer, and these
# limits hold the port's own net to the same fan-out and to half of the
# library's 320 ps slew limit.
set_max_fanout 24 [get_ports scan_en]
set_max_transition 160 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# clk_core ports
# ----------------------------------------------------------------------------

# The tester drives and samples every port at half the 10 ns shift period.
set core [at_mean_arrival clk_core]

set core_in  [get_ports -filter "direction == input"  {ing_* egr_* axi_*}]
set core_out [get_ports -filter "direction == output" {ing_* egr_* axi_*}]
set scan_core_in  {}
set scan_core_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_core_in  [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 5000 [concat $core_in $scan_core_in]
set_input_delay  {*}$core -min 0    [concat $core_in $scan_core_in]
set_output_delay {*}$core -max 5000 [concat $core_out $scan_core_out]
set_output_delay {*}$core -min 0    [concat $core_out $scan_core_out]

# ----------------------------------------------------------------------------
# clk_ring ports
# ----------------------------------------------------------------------------

set ring [at_mean_arrival clk_ring]

set ring_in  [get_ports {ring_i_valid ring_i_flit[*] ring_node_id[*] scan_in[16]}]
set ring_out [get_ports {ring_o_valid ring_o_flit[*] scan_out[16]}]
set_input_delay  {*}$ring -max 5000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous at the pin and enter a synchronizer in their
# own domain. The input delay is the tester's half period, the bound of one
# shift period keeps the wire to the first stage finite, and hold is dropped
# because the synchronizer accepts any phase.
set_input_delay 5000 {*}$core [get_ports rst_core_n]
set_input_delay 5000 {*}$ring [get_ports rst_ring_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# No chain crosses between the clocks, but capture paths still do. They end
# in synchronizers or handshake-held data as in functional mode, so one shift
# period bounds them and hold is dropped because the clocks have no phase
# relation.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
