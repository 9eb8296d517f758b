# Icicle-HRR

Icicle-HRR is the hash-partitioned record router of a GPU compute chiplet.
Eight 128-bit ingress lanes hash each record's key with CRC-32C, a one-cycle
round-robin allocator grants one record per output per cycle through an 8x9
crossbar, and eight SRAM bins deliver the records to their home engines in
grant order through egress skids. A full bin spills through an AXI4 master
into a ring in memory and refills in order. A register-ring node on an
asynchronous 100 MHz clock holds the seed, the rings and the counters. The
block is built flat in ASAP7 at 943 ps (SS, 0.63 V, 100 C) with ten
fakeram7_64x256 macros, in revision A0 (44% utilization) and revision B0
(a shorter outline, same netlist).

![Revision A routed](doc/images/icicle_hrr_a_routed.png)

The picture shows revision A routed after the ECO stage (run a15), without the power grid: the
ten SRAMs (bins 0 to 3 south, 4 to 7 north, the two staging SRAMs
south-west), the lanes on the west edge and the egress on the east edge.
`flow/scripts/finish.tcl` draws it.

## Status

Revision A has been routed through the ECO stage, streamed to GDS and
taken through `make signoff`, which ran the whole `signoff run` with
`--record` and the project's own scripts (run a15, flow commit 0f27a7d,
figures in `runs/signoff.csv`, record in `runs/a15_eco_signoff.rst`). It
is **not signed off**: the run ends in SIGNOFF FAIL with 23 checks
passing, routing, LVS and slack failing on the route's last marker and
on timing, and clocks and electrical open. Each miss stands in
`signoff/pending` with its figure and cause. Revision B has been placed
(run b01). The RTL is frozen (see below).

Against the last sign-off without the ECO stage (run a09), setup went
from -85.9 to -51.3 ps at SS (457 endpoints, 2.61 ns in all), hold from
-48.6 / -42.7 / -39.2 ps at SS, TT and FF to -0.7 / met / -8.9 ps, slew
from 573 pins over the limit at SS to 22 (111 at FF), and register clock
skew from 94.0, 86.5 and 82.4 ps to 68.9, 58.1 and 53.0 ps, so SS and TT
now pass and FF misses its 45 ps. The output setup miss at
`egr_valid[0]` is gone, and the port registers lie within 25.2 ps of
the mean clock arrival, inside the clock plan's 30 ps.

The first ECO round's route of the whole repaired layout is capped at
30 passes and ends with one marker (3 h 59 min on 12 threads), as run
a14's did, and that marker is the one routing and LVS miss: a short on M2
between two hold buffers' nets, `net29733` and `net29957`, at (80.02,
7.78) um. From pass 15 on every marker lay in one 6 x 4 um window at the
die's south edge by the AXI4 read data pins, where 212 cells, 186 of them
hold buffers, cover 84% of the window's 24 um2 (the design holds 20,989
hold buffers).

A second ECO round (`make eco2-repair`, `make eco2`) now repairs the
first round's route on its own extraction and routes only the nets that
it changes, with every other wire held as a special net, which takes
minutes rather than hours to set up. Its repair (run a16, commit
3a5865e, record in `runs/a16_eco2.rst`) took setup
from -51.3 to -17.8 ps on extracted parasitics and estimates, removed
the clock delay buffers above the latest registers and above bin 0's
SRAM, and moved or strengthened the drivers of the two clock leaf nets
over the clock pin slew limit (figures before routing; no sign-off has
read them); but its route does not end clean. Rerouting the short's nets inside the
hold buffer pile kept 2 to over 2,000 markers (trials t13a, t13b), and
with that region kept out the route of 926 nets still kept 38 markers
after ten passes, in the crossbar's middle and other crowded places
(`runs/a16_eco2.rst`), and 25 after its thirty. Read by the finish
stage's own extraction on a scratch copy, run a16 meets hold at both
corners read (+3.9 ps slow, +0.6 ps fast) and every SRAM lead (bin 0 at 29.9
ps at FF), but setup worsens to -77.5 ps, since the resized cells' nets
were routed again round the held wires, and register skew to 86.8, 63.3
and 51.9 ps at SS, TT and FF. The finish stage therefore still reads the
first round's database, and `ECO2=1` selects the second round's.

The table gives the targets of the specification against what has been
measured. The bench, coverage, mutant, gate-level, equivalence and layout
figures come from the whole `signoff run` of run a15 (RTL and testbench of
commit f0eb94b, unchanged since), and the run column names the run behind
each of the others. Runs a05 to a16 are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, eight engines per cycle | at least 8.0 records per cycle | 8.000 | a15, bench `workload` |
| Hot-key spill, read latency 100 cycles | at least 1.0 record per cycle | 1.000 | a15, bench `hotkey` |
| Latency, no contention or spill | at most 11 cycles | 9 | a15, bench `latency` |
| Testbench, 12 runs | BENCH PASS | 16 of 16 items pass | a15 |
| Gate-level runs, 3 random starts and all ones | pass | 24 of 24 items pass, synthesized and routed netlists | a15 |
| Coverage | 90% of lines and branches | 100% of lines and branches | a15 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 and 20 of 20, 2 survivors | a15 |
| Equivalence, synthesized to routed netlist | proved | pass | a15 |
| RTL to routed netlist | proved | pass, 24 of 69,582 points rest on 20,000 random cycles | a15 |
| Clock-domain crossings | pass | pass | a15 |
| Four-state reset simulation | no control output unknown | pass, 5 cases, on RTL and on the routed netlist | a15, `make reset-sim`, `make reset-sim-netlist` |
| Scan shift, every chain | patterns in order, chains invert | pass on the routed netlist, 16 x 1,250 and 1 x 1,801 flops | a15, `make scan-sim` |
| Core clock at SS | 943 ps, no violation | WNS -51.3 ps, 457 of 46,494 endpoints, 2.61 ns in all; outputs met | a15 |
| Hold at SS, TT and FF | no violation | WNS -0.7 ps at SS on 1 endpoint, TT met, -8.9 ps at FF on 7 | a15 |
| Slew, Liberty's 320 ps | no pin over | 22 pins at SS, 9 at TT, 111 at FF, worst 395 ps | a15 |
| Port registers from the mean clock arrival | within 30 ps (clock plan) | 25.2 ps (sign-off figure `port_skew_ns`) | a15 |
| Clock pin slew at TT | at most 60 ps | 67.7 ps at 6 of 21,801 clock pins | a15 |
| Clock skew over registers, SS, TT, FF | at most 80, 60, 45 ps (specification) | 68.9, 58.1, 53.0 ps; insertion 501.3 ps at SS | a15, `scripts/check_clock.tcl` |
| SRAM clock lead at FF | 15 to 60 ps | 13.1 ps at bin 0, the others within; every SS and TT lead within | a15, `make check-clock` |
| Utilization, revision A | 44% of the scan netlist | 44.00% | a15, `make check-final` |
| Utilization, revision B | 48% | 47.98%, placed only | b01, `make check-floorplan` |
| SLVT share of cells | at most 32% | 13.38% of 129,694 cells, fill and taps left out | a15, `make check-final` |
| Cells | plan 50,000, ceiling 100,000 (synthesis may hold 1.5 times) | 93,998 after synthesis, 129,694 placed cells routed, 18,787 um2 | a15 |
| Routing | M1 to M7, no violation | fail: 1 short on M2 (`net29733` to `net29957`); 1,350,806 um of wire on M2 to M7, 1,534,684 vias | a15 |
| DRC | no class beyond a stock block's | pass (148 of 736 windows) | a15 |
| LVS | pass | fail: 1 short, `net29733` to `net29957` on M2, the ECO route's last marker (metal and vias traced to the cells' pins; the kit has no LVS deck) | a15 |
| Static IR drop | at most 3% per rail | 1.96% on VDD, 2.43% on VSS (17.0 mV), each rail fed over its 45 M9 pin shapes | a15 |
| Power, workload at 943 ps, TT | none | 142.9 mW, 90.1 mW of it in the SRAMs | a15 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, LVS and slack fail, clocks and electrical open, 23 checks pass | a15 |

## RTL freeze

The RTL is frozen at the commit that declares it here (RTL of commit
5e15793, unchanged since). The netlist that it gives sets both outlines,
from 14,686 um2 of scan cells and 15,561 um2 of macros (run a04, rebuilt
bit for bit in run a06). Later RTL changes need a reason from a report, a
review or a failing test.

| Revision | Utilization | Die width | Die height | Core width | Core height |
|---|---|---|---|---|---|
| A0 | 44% | 314.820 um | 225.720 um | 310.500 um | 221.400 um |
| B0 | 48% | 314.820 um | 207.360 um | 310.500 um | 203.040 um |

The scan chain order of revision A is committed in `flow/scan_chains.txt`
(16 clk_core chains of 1,250 flops and one clk_ring chain of 1,801), and
revision B reads it unchanged.

## Closed

- Specification, interface, integration notes and the design review table.
- Full-size RTL of every unit, frozen, with a reference model and a
  self-checking testbench whose 12 runs pass on RTL and on the synthesized
  and routed netlists from random starts. Coverage (100%) and mutants run
  in CI.
- The flow to GDS as scripts of the project's own: synthesis, scan swap,
  floorplan, power grid, placement, scan stitching (chain order committed),
  clock tree with gate and leaf balancing on legal places and SRAM clock
  taps, global route with slew, setup and hold repair, detailed route,
  fill and GDS stream. The ECO stage is scripted: repair on extracted
  parasitics and a whole route of the repaired layout, then a second
  round that repairs the routed layout again and routes only the nets
  that it changed, with every other wire held (`make eco2`, selected for
  the finish stage with `ECO2=1`).
- Revision A routed with no router violation and streamed to GDS (runs
  a08 and a09), and a whole `signoff run` with `--record` on run a09's
  views. Revision A routed through the ECO stage, streamed, and taken
  through `make signoff` to its end (run a15), whose figures are in
  `runs/signoff.csv`. Equivalence, RTL match, crossings, structure,
  placement, macros, grid, DRC, power and IR drop pass there, and the port
  registers lie within the clock plan's 30 ps.
- Own checks in `make signoff`, each seen to fail on a bad input: the
  floorplan check (also utilization, SLVT share and the scan chains on the
  final layout, with a second self-test that cuts a chain), the clock
  skew and insertion check at SS, TT and FF, the scan shift simulation
  through every chain, and the four-state reset
  simulation on RTL and on the routed netlist. The floorplan check and the
  reset simulation also run in CI.
- The structure check's questions on 24 constant AXI4 outputs and 3 unread
  AXI4 inputs, each answered with a reason in `signoff/icicle_hrr_a.toml`.
- After a spill of every bin, the bench `multispill` requires 8.0 records
  per cycle over 256 cycles. The router reaches it 2,406 cycles after the
  engines' release, 1,500 of them under long write stalls, and holds it
  over the next 1,024 cycles while one bin stays in spill state and takes
  one record per cycle. The 7.51 records per cycle reported before was the
  first 256-cycle window after the lanes restart, which includes the
  refill of the pipeline.

## Open

Each miss of run a15's whole `signoff run` stands in `signoff/pending` with
its figure and cause, as do the misses of the project's own clock check.

- Timing of revision A is not closed. Run a15 ends at setup -51.3 ps at
  SS on 457 endpoints, on the core reset's fan-out from
  `u_reset_core.rst_logic` through six buffers to clock gate enables and
  egress registers, and on ingress lane 1's `h_valid` to its neighbours'
  records (-26.5 ps); hold -0.7 ps at SS and -8.9 ps at FF on scan
  inputs; 111 pins over the 320 ps slew limit at FF, most of them scan
  enable pins, and 22 at SS; clock pin slew 67.7 ps at TT against 60.
- Clock skew over registers is 53.0 ps at FF against 45 (run a15; SS
  68.9 and TT 58.1 pass). The latest registers are refill words behind a
  leaf that the ECO stage delayed by two buffers. Bin 0's SRAM leads the
  registers by 13.1 ps at FF against 15.
- LVS fails on one short, the first ECO route's last marker (run a15):
  the capped route ends with one marker, as run a14's did, in a pile of
  hold buffers on the AXI4 read data at the die's south edge (84% of a
  6 x 4 um window). With a minimum input delay of 0, each read data input
  takes about seven BUFx2 hold buffers before its register, and some of
  them carry more delay than the final tree needs (65.8 ps of hold slack
  at FF on `axi_rdata[47]`). Rerouting there with the other wires held
  does not end clean (trials t13a, t13b and t14), so the remedy is fewer
  cells there, such as delay cells in place of the buffer chains, and a
  new whole route.
- The second ECO round's route leaves markers of its own (run a16: 25
  after thirty passes, trial t15: 42 after fifteen), where its changes
  fall in crowded places, and its detours cost setup (-77.5 ps against
  -51.3 on the same extraction), so the finish stage does not read it by
  default and its timing has not been through sign-off. Its hold repair can also
  pile hold buffers: in trial t15, which removed the clock buffers above
  the SRAMs of bins 0, 4 and 7 after the parasitics were loaded, it put
  about 250 on bins 4 and 5's record registers, where trial t14, which
  removed the same buffers before loading them, put 138 in all; the
  cause has not been traced.
- The new tree (run a10, trial t7) spans 40.8 ps on placement estimates,
  but 149.4 ps at SS once routed (run a11, extracted, before the ECO
  stage). The refill gate's subtree has its first levels at the die's
  south edge and wires that run round the staging and bin 0 SRAMs. A
  tree trial that moved every tree buffer to the middle of its loads
  (trial t9, `runs/a12_eco.rst`) moved trunk buffers too and made the
  whole tree 38 ps later at the median and wider (98.2 ps at SS on a
  global route of the tree alone, against 67.8 ps for run a10's tree read
  the same way); it is not kept. Trial t10 moved only the buffers of
  gated subtrees and gave 49.1 ps read the same way, with the latest
  register where it was; it is the candidate for the tree stage's next
  change, not yet made (a whole tree stage with it was stopped after its
  setup repair had run 33 minutes, against 13 for run a10's whole
  repair). Such a global route of run a10's tree
  reads the refill net at 35.7 ps, not the 112.8 ps of the global route
  stage's database, so the detour appears only after the repairs that
  follow the tree.
- The route of the first ECO round takes 3 h 59 min on 12 threads (run
  a15), since it routes the whole repaired layout again: routes of the
  changed nets alone in the database stopped with DRT-1231 (run a10) or
  stalled at about 7,000 markers (run a12), and a reroute of two nets
  with every other wire kept still works on every tile (trial t11). The
  second round's route with the other wires held as special nets sets up
  in minutes, but converges only where its nets have room.
- Detailed routing takes 2 h 25 min to 3 h 22 min on 12 threads and
  47.8 GB of memory (runs a08, a09 and a11), so a swap file is needed on
  this 47 GB machine.
- `egr_ready` arrives 420 ps after the clock and reaches 393 registers per
  bin through their hold choice. Its paths were the worst after run a13's
  repair (-46.2 ps estimated); run a15's sign-off does not list them
  among its 15 worst setup paths.
- At power-up `rst_ring_n` must be low 30 ns before `rst_core_n` is
  released, or the core loads an unknown configuration (four-state reset
  simulation). The specification and integration notes say so.
- The cell count (94,008 after synthesis) is far above the planned 50,000,
  with `SKID_DEPTH` at 3 because depth 2 gives only 5.33 records per cycle
  (run a01). It stands in `signoff/pending` as `planned_cells`.
- The power grid pitches are not derived from the 3% drop budget; sign-off
  fed the grid over its 45 M9 pin shapes for each rail.
- Revision B is placed (run b01: 47.98% of the scan netlist, -47.1 ps on
  ideal clocks) and waits for revision A's new clock tree, hold repair and
  route before it is clocked and routed. Its pin check has run against
  run a15's layout on the placed database only, and its equivalence to
  revision A (sign-off's equiv, with revision A's hand-off netlist as the
  reference) has not run on a layout of revision B.
- No hand-off view is committed yet, since each must come from the new
  layout of its revision (`rebuilt` in `signoff/pending`). `make views`
  was timed on run a15's layout (`runs/v01_views.rst`).
- 2 mutants survive the bench, both in the refill reader. One changes only
  a register that is never read afterwards. The other changes
  `issue_cancel`, which cannot be taken: from a refill pick to its issue
  the bin still holds unread ring records, so it is in spill state and
  takes no direct grant, the pick never takes a bin that is in the issue
  stage, so no other reservation for it is in flight, and a core reset
  clears both stages in the same cycle in which it sets `free4`.
- `duplicates` on `flow/` and `scripts/` finds no repeat in the ECO
  scripts. It still pairs the clock driver walk of `cts.tcl` and the clock
  chain walk of `scripts/clock_arrivals.tcl` with
  `flow/scripts/sta_procs.tcl`, the corner and constraint set-up of
  `cts.tcl`, `groute.tcl` and `finish.tcl` with each other, the scan
  helpers of `scan_procs.tcl`, `clock_cells.tcl`, `scan_stitch.tcl` and
  `scripts/check_floorplan.tcl`, and the database set-up of the checks in
  `scripts/`, besides a few pairs alike in shape only. The stage scripts
  move onto `sta_procs.tcl` at their next change, since a change to a
  stage script rebuilds that stage and every later one.
- The gate-level starts replay the same stimulus, because the bench seeds
  its own random numbers. The power-up edges before the outputs are defined
  are not judged, as the specification allows.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs `signoff run
--only lock,design,bench,mutants,coverage`, the four-state reset simulation
with its self-test, synthesis, the scan swap, floorplan, power grid and
placement, `signoff run --early` on the placed database and the floorplan
check with its self-test (about 35 minutes on 8 threads).

`make signoff` builds the rest of the flow: scan stitching, clock tree,
global route with slew, setup and hold repair, detailed route on 12
threads, the ECO stage, fill and GDS. The ECO stage works on the detailed
route. `make eco-repair` extracts it and, on those parasitics, moves or
strengthens the drivers of clock nets over the clock pin slew limit,
removes clock buffers above late leaves and early SRAMs at FF, and
repairs slew, setup by sizing and swaps, and hold, with the region round
each marker of the detailed route kept out. `make eco` routes only the
nets that the repair changed, with every other wire held as a special
net, for at most 30 passes, and splices them back into the layout as
`8_eco.odb`, which the finish stage streams. Markers left by either route
do not stop the flow, and the sign-off's DRC and LVS judge them.
`make signoff` then runs
the whole `signoff run` with `--record` and 12 jobs, which writes its
figures to `runs/signoff.csv`, beside the project's own scripts: the
floorplan check on the final database, the clock check at SS, TT and FF,
the scan shift simulation through every chain and the four-state reset
simulation, each with a self-test on a bad input. Detailed routing alone
took 2 h 25 min (runs a08 and a09) to 3 h 22 min (run a11) and 47.8 GB
of memory, with a swap file beside the machine's 47 GB, and the whole
`signoff run` 2 h 16 min with 8 jobs (run a09) and 2 h 46 min with 12
(run a15, whose routing check reran tiles round its one marker). A target given with
`make -o` on the GDS is not passed to the inner `make` of the own
scripts, which then rebuilds the ECO stage. `make model` runs the Murphi models with Rumur.

`REVISION=icicle_hrr_b` builds revision B into `build/icicle_hrr_b` with
the same scripts: the same synthesis, its own outline and north pins, and
revision A's chain order from `flow/scan_chains.txt`. Its `make signoff`
first makes revision A's views in a make of its own, since its sign-off
compares revision B with revision A's layout and hand-off netlist, and
adds `make check-pins` (west, east and south pins identical to revision
A's, north pins in order and moved down with the edge, macros and the
monitor in place) with its self-test. `make views` writes the hand-off
views of one revision into `build/REVISION/views` (about 6 minutes with
`-j3`), `make check-abstract` holds the abstract to the layout, and `make
views-commit` copies the abstract and the timing models into `views/`.

The project needs the installed `signoff` command (the sign-off of this
block, configured in `signoff/`), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and, for `make model`, Debian's `rumur`.

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/`, `sim/`, `tests/cases/` | testbench, scan and reset benches, SRAM simulation model, test inputs |
| `model/` | Murphi models of the spill protocol |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | synthesis settings, the stage scripts and the scan chain order |
| `scripts/`, `mk/` | checks of the project's own |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `views/` | committed LEF abstracts and timing models, for `rebuilt` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
