# ============================================================================
# func.sdc
# Functional mode constraints (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 943   [get_ports clk_core]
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

# Scan shift is off in functional mode. This also leaves every clock gate to
# its functional enable.
set_case_analysis 0 [get_ports scan_en]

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
# clk_core interfaces
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk_core]

# ingress
set ingress_in  [get_ports {ing_valid[*] ing_key[*] ing_payload[*]}]
set ingress_out [get_ports {ing_ready[*]}]
set_input_delay  {*}$core -max 500 $ingress_in
set_input_delay  {*}$core -min 0   $ingress_in
set_output_delay {*}$core -max 500 $ingress_out
set_output_delay {*}$core -min 0   $ingress_out

# egress
set egress_in  [get_ports {egr_ready[*]}]
set egress_out [get_ports {egr_valid[*] egr_key[*] egr_payload[*]}]
set_input_delay  {*}$core -max 420 $egress_in
set_input_delay  {*}$core -min 0   $egress_in
set_output_delay {*}$core -max 420 $egress_out
set_output_delay {*}$core -min 0   $egress_out

# AXI4 master
set axi_in  [get_ports -filter "direction == input"  axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$core -max 380 $axi_in
set_input_delay  {*}$core -min 0   $axi_in
set_output_delay {*}$core -max 380 $axi_out
set_output_delay {*}$core -min 0   $axi_out

# ----------------------------------------------------------------------------
# clk_ring interfaces
# ----------------------------------------------------------------------------

set ring [at_mean_arrival clk_ring]

# register ring, with the node number strap
set ring_in  [get_ports {ring_i_valid ring_i_flit[*] ring_node_id[*]}]
set ring_out [get_ports {ring_o_valid ring_o_flit[*]}]
set_input_delay  {*}$ring -max 4000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 15 are clocked by clk_core and chain 16 by clk_ring. Their ports
# carry no data in this mode, but the chain ends are live flops. Half a period
# keeps them constrained against the chain's own clock without a port budget
# of their own.
set scan_core_in  {}
set scan_core_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_core_in  [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 470  $scan_core_in
set_input_delay  {*}$core -min 0    $scan_core_in
set_output_delay {*}$core -max 470  $scan_core_out
set_output_delay {*}$core -min 0    $scan_core_out
set_input_delay  {*}$ring -max 5000 [get_ports {scan_in[16]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[16]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous at the pin and enter a synchronizer in their
# own domain. The zero input delay only gives the paths a start point. A bound
# of one clk_core period keeps the wire to the first stage short, and hold is
# dropped because the synchronizer accepts any phase.
set_input_delay 0 {*}$core [get_ports rst_core_n]
set_input_delay 0 {*}$ring [get_ports rst_ring_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Every path between the two clocks ends in a two-flop synchronizer or is
# handshake data that is held stable until the synchronized request has been
# seen. One clk_core period bounds the data below the two cycles that the
# request takes, and hold is dropped because the clocks have no phase relation.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
