# Icicle-HRR revision B0: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                   # static drop on each rail

[routing]
top_layer = "M7"                  # M8 and M9 carry power only

[power]
macro_mw.fakeram7_64x256 = 6.0    # each SRAM for the drop analysis

# clocks: functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# clocks: scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ports: drive and load everywhere
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ports: budgets by interface, both directions
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ports: scan shift, half of the 100 MHz period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# throughput and latency from the testbench
[[goal]]
figure = "bench_records_per_cycle"
min = 8.0

[[goal]]
figure = "bench_spill_records_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 11

# outline frozen with the RTL: 48% utilization of the scan netlist, die 314.820 x 207.360 um
[[goal]]
figure = "die_area_um2"
min = 65150
max = 65282
