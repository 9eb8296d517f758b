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

![Revision A by unit, global route of run a37](doc/images/icicle_hrr_a_units.png)

The picture shows revision A after the global route stage of run a37:
registers, clock gates and SRAMs coloured by unit (logic cells without a
unit's name in grey), the ten SRAMs outlined (bins 0 to 3 south, 4 to 7
north, the two staging SRAMs south-west), the monitor keep-out and the pins
on each edge. `doc/images/icicle_hrr_a_congestion.png` beside it gives the
guide demand of that global route over each gcell's tracks; `make
pictures` draws both. `doc/images/icicle_hrr_a_routed.png` is the finish stage's
picture of run a41's final database (signal wires over the macros),
which `flow/scripts/finish.tcl` draws as `9_final.png`.

## Status

Revision A is **not signed off**: no layout of the present RTL has
passed `signoff run`. The RTL of commit ed6caa8 (unchanged since) matches
an AXI response only to a burst whose address handshake (for a write,
also its last W beat) came at an earlier edge, and takes and ignores
every other response; the counter snapshot and the configuration
shadows do not load while the core's port reset stage is asserted
(interface 1.4, specification 4.2 and 4.3). The bench's stray response
runs and `make cdc-sim` fail on the RTL before that commit and pass on
it.

The last finished layout of this RTL is run a41's (scripts of commit
6fe0417, record `runs/a41_eco.rst`). On it sign-off's slack check reads
setup -12.9 ps at SS and hold -5.4, -0.7 and -6.9 ps at SS, TT and FF;
routing and LVS pass, `make check-clock` passes, and DRC, power, IR
drop and the netlist checks have not run. The swap stage of commit
6d8ec92 (run a42, record `runs/a42_swap.rst`) gave 34 cells of that
layout another threshold-voltage flavor of the same drawing, with no
wire change; its own session then read setup +2.2 ps at SS and hold
+2.3, +4.6 and +2.0 ps at SS, TT and FF, with no slew, capacitance or
fanout violation, and the finish stage's session at SS and FF read the
same. Sign-off has not read that
layout, whose build folder was lost before it could run.

Run a43 (record `runs/a43_rebuild.rst`) rebuilt revision A from
synthesis with the scripts of commit 6d8ec92 and repeated runs a37 and
a40 through global route (same netlist, placement, and setup -2.2 ps and
hold +2.1 ps after the global route stage's repair). Its detailed route
ran far slower than run a40's on this machine (first iteration 1 h 41
min, second 30% done after 51 min) and was stopped, since it would have
ended after the round. The ECO stage, its route and the swap and finish
stages have not run since runs a41 and a42, and the views and the whole
`make signoff` have never run on a layout of this RTL.

Revision B is built from this RTL through global route (runs b03 and
b05, records `runs/b03_groute.rst` and `runs/a41_eco.rst`) and is not
routed.

The table gives the targets of the specification against what has been
measured. Bench, coverage and mutant figures come from commit c69caec's
RTL and testbench (`signoff run --only lock,design,bench,mutants,coverage`,
the same as CI); the RTL and testbench have not changed since. Figures of
runs a37 to a43 are this RTL's: run a41's on its finished layout from
`signoff run --only timing`, `--only routing,lvs` and `make check-clock`,
run a42's from the swap and finish stages' own timing sessions. Those of
run a34 are of the RTL before commit ed6caa8, on its finished layout,
from `signoff run --only` and the flow's own reports; those of run a15
are the last whole sign-off's, on the RTL and tree before the closure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, eight engines per cycle | at least 8.0 records per cycle | 8.000 | commit c69caec, bench `workload` |
| Hot-key spill, read latency 100 cycles | at least 1.0 record per cycle | 1.000 | commit c69caec, bench `hotkey` |
| Rate after every bin has spilled | at least 8.0 records per cycle | 8.000, reached 2,407 cycles after the engines' release | commit c69caec, bench `multispill` |
| Latency, no contention or spill | at most 11 cycles | 9 | commit c69caec, bench `latency` |
| Testbench, 12 runs | BENCH PASS | 16 of 16 items pass, with the stray response tests in the two `random` runs | commit c69caec |
| Coverage | 90% of lines and branches | 100% of lines and branches | commit c69caec |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 20 of 20, 1 survivor | commit c69caec |
| Four-state reset simulation | no control output unknown | pass, 5 cases, each reset at exactly its 40 ns minimum | commit 00f4aff, `make reset-sim` |
| Crossings under core reset pulses | no snapshot or shadow load under the port reset, no snapshot change within 943 ps of a mirror load | pass, 4 cases of 80 pulses of 40 ns | commit 00f4aff, `make cdc-sim` |
| Gate-level runs, equivalence, crossings, structure | pass | pass on run a34's finished netlist (size, equiv, rtl, structure, crossings, gatesim with 24 of 24 items) | a34, `signoff run --only` |
| Core clock at SS | 943 ps, no violation | WNS -12.9 ps, 20 endpoints, 81.3 ps in all, on run a41's finished layout (sign-off's slack check); +2.2 ps after run a42's swaps (the swap and finish stages' sessions, not sign-off) | a41, a42 |
| Hold at SS, TT and FF | no violation | WNS -5.4, -0.7 and -6.9 ps on run a41's finished layout (sign-off's slack check); +2.3, +4.6 and +2.0 ps after run a42's swaps (the swap stage's session, not sign-off) | a41, a42 |
| Hold buffers | a few thousand (plan) | 5,822 (198 scan hops, 3,460 port inputs, 1 SRAM pin, 2,163 other) | a37 |
| Clock skew over registers, SS, TT, FF | at most 80, 60, 45 ps | 73.2, 42.0, 34.4 ps on run a41's finished layout (`make check-clock`); 64.9, 47.0, 47.2 ps on the detailed route before its ECO | a41, a37 |
| Clock insertion at SS | about 350 ps (plan), at most 700 | 430.6 ps on run a41's finished layout; 398.8 ps on run a34's finished layout (previous RTL) | a41, a34 |
| SRAM clock lead, SS, TT, FF | 30-90, 20-70, 15-60 ps | all ten within at every corner on run a41's finished layout (SS 40.9 to 84.8 ps, FF 24.6 to 45.6 ps) | a41 |
| Global route overflow | none | none (about 31% of the tracks) | a37 |
| Utilization, revision A | 44% of the scan netlist (frozen outline) | 43.00% of the scan netlist (13,998.9 um2 of cells and ten SRAMs) | a37 |
| Utilization, revision B | 48% | 46.89% of the scan netlist in revision B's core; 48.38% after placement | a37, b03 |
| Cells | about 94,000 after synthesis (corrected plan), ceiling 100,000 | 87,687 after synthesis | a37 |
| Placement, macros, grid, IR drop, power | sign-off | pass on run a34's finished layout; power 137.3 mW at TT | a34, `signoff run --only` |
| Routing, DRC, LVS | sign-off | routing and LVS pass on run a41's finished layout (`signoff run --only routing,lvs`, 1,342,100 um of wire); DRC has not run on a layout of this RTL; run a15: routing and LVS fail on one short, DRC passes | a41, a15 |
| Sign-off | SIGNOFF PASS | not run on a layout of this RTL; on run a41's finished layout `--only timing` reads the slack misses above and no pin over the slew limit, and passes parasitics and corners; run a15 (RTL before the closure): SIGNOFF FAIL, 23 checks pass | a41, a15 |

Run a37's figures on its detailed route before the ECO come from `scripts/check_clock.tcl` (skew,
insertion and SRAM leads) and from a trial script kept outside the
repository (timing and slew), each run by hand on the route's database
and its extraction, one corner per session; `make check-clock` reads only
a final layout.

## Size and RTL freeze

The planned size is corrected to about 94,000 cells after synthesis. The
first estimate, 50,000 cells and 17,500 flops, came from a register
inventory. The design holds about 21,800 flops, because the spill engine
and the ring node with its crossing hold twice the flops planned for them,
and every flop with a synchronous reset needs a gate, since no ASAP7 flop
has a reset input (runs a01 and a04). The skid depth stays at 3, because
depth 2 gives 5.33 records per cycle. The specification gives the cells of
each unit (section 1).

The RTL was frozen at commit 5e15793, and the netlist of run a04 set both
outlines at 44% and 48%. The closure's RTL changes of commits 7432e40 and
7d5d525, each with its reason from run a15's report or the review, and the
response and crossing change of commit ed6caa8 re-freeze it. The outline
stays as frozen, since the locked limits hold its die area as a goal, so
the scan netlist of run a37 (13,998.9 um2 of cells, 87,687 cells after
synthesis) with the ten SRAMs fills 43.00% of revision A's core and 46.89%
of revision B's.

| Revision | Die width | Die height | Core width | Core height | Utilization now |
|---|---|---|---|---|---|
| A0 | 314.820 um | 225.720 um | 310.500 um | 221.400 um | 43.00% |
| B0 | 314.820 um | 207.360 um | 310.500 um | 203.040 um | 46.89% |

The scan chain order of revision A is committed in `flow/scan_chains.txt`,
written by the tree stage of run a37: 16 clk_core chains of 1,261 flops
and one clk_ring chain of 1,801, cut along the clock tree so that 19,512
of 21,977 hops join two flops on one clock leaf. Revision B reads it
unchanged.

## Closed

- Specification, interface, integration notes and the design review table,
  with a review of the changed spill rules from the requirements and those
  sections alone (findings 19 to 25).
- Full-size RTL of every unit with a reference model and a self-checking
  testbench of 12 runs, which pass on the RTL of this commit. Coverage
  (100%) and mutants run in CI. Each reset test holds its reset for exactly
  the specification's minimum, 40 ns, and checks an access at the first
  edge after it.
- The core reset tree: 36 local reset registers, one for each unit
  instance (three for the allocator, four for the counters), fed from the
  third synchronizer stage, so that no reset net crosses the die to more
  than those registers; 2,896 reset flops, all control state; every port
  handshake flop held in reset by the second stage or its unit's local
  reset (specification 4.3).
- After a spill of every bin, the bench `multispill` requires 8.0 records
  per cycle and reaches it 2,407 cycles after the engines' release, 1,500
  of them under long write stalls, then holds it over 1,024 cycles while
  one bin stays in spill state at one record per cycle (design review
  finding 18).
- The refill reader's issue cancel could not fire (finding 25) and is
  removed.
- AXI responses: the spill writer counts, per bin, the AW and last W
  handshakes not yet answered and the refill reader the beats due from
  accepted ARs, and a B or R beat is matched only from those counts of
  earlier edges. The bench's stray tests present error responses of idle
  bins before, at and after each address handshake and between a write's
  AW and its last W beat, each case reached at least 10 times (runs
  `random,stray_write` and `random,stray_read`).
- The counter snapshot and the configuration shadows never load while the
  port reset stage is asserted (`make cdc-sim`, 320 pulses of
  `rst_core_n`, with a self-test that forces each load).
- The documents give the supported clock periods (functional `clk_core`
  943 ps to 5 ns) and the reset minimums over them (50 ns for both resets
  at 5 ns, 70 ns for `rst_core_n` in shift mode), skid depth
  3 as the only supported depth, and what a stray response does.
- The power grid is derived from the 3% drop budget (specification 6.3):
  16.1 mV estimated over an SRAM against 21.0 mV, and 13.7 and 17.0 mV
  measured by sign-off in run a15.
- The flow to GDS as scripts of the project's own, with the replanned
  clock tree (specification 6.2), scan chains cut along the tree, hold
  repair with HB1xp67 and HB2xp67 reported by class, incremental global
  routes after each repair, and a planned `scan_en` tree (specification
  4.1). Run a31 meets setup and hold at global route.
- The ECO stage works on the detailed route: it repairs by sizing, swaps,
  clock driver moves and a few buffers on the extracted layout and takes
  the wires off only the nets that it changed, and its route works on the
  whole database, keeping every clean wire. On run a40's route (run a41)
  the ECO route of the whole database ended with no marker and no
  unrouted net after seven passes; its repair estimate did not hold on
  the routed nets (Open).
- The swap stage after the ECO route gives cells on paths under their
  slack targets another threshold-voltage flavor of the same drawing, so
  that no wire changes and the routed extraction stays true; on run
  a41's ECO route it closed setup and hold in its own session (run a42).
- The floorplan holds the frozen outline, and its check holds the placed
  design to it (run a20: 42.73% of the current scan netlist).
- Revision B's flow is revision A's scripts with `REVISION=icicle_hrr_b`;
  its sign-off configuration, the pin check (`make check-pins`) and the
  hand-off views (`make views`), each own check with a self-test, are
  written and were run on run a15's layout and run b01's placement.
- Own checks in `make signoff`, each seen to fail on a bad input: the
  floorplan check, the clock skew and insertion check at SS, TT and FF,
  the scan shift simulation through every chain, the four-state reset
  simulation on RTL and on the routed netlist, the pin check and the
  abstract check.

## Open

The misses of the last sign-off reading stand in `signoff/pending`.
Only a whole sign-off can show which remain.

- Revision A is not signed off. Run a41's finished layout misses setup by
  12.9 ps at SS (20 endpoints, 81.3 ps in all) and hold by 5.4, 0.7 and
  6.9 ps at SS, TT and FF in sign-off's slack check. Run a42's swaps
  closed both in the flow's own sessions, but sign-off has not read that
  layout, and its build folder was lost.
  Run a43's rebuild reached global route, and its detailed route was
  stopped unfinished.
- `make signoff` has not run to its end on a layout of this RTL: DRC,
  power, IR drop, the clocks, sdc, constrained and exceptions checks and
  the netlist checks (size, equivalence, RTL match, structure, crossings,
  gate-level runs) have not read one. The hand-off views of revision A
  are not committed (`rebuilt` in `signoff/pending`).
- The ECO route took the wires off 557 nets whose wire ended on their own
  pin at a router worker edge, and off one scan enable net on which its
  first run stopped with DRT-1231 (the pin of run a37's trial too), so it
  reroutes about three times the nets that the repair changed; whether
  the tear-up alone would have avoided that stop was not tried.
- The detailed route takes 4 h 18 min to 4 h 48 min and 47.2 to 47.5 GB
  at 8 threads on a machine of 47 GB (runs a37 and a40), and about 7 to
  8 h on the machine of run a43, whose first iteration took 1 h 41 min
  and whose second had done 30% after 51 min; 14 threads ran the first
  iteration only 1.22 times as fast. With the ECO route of the whole
  database (3 h 05 min, 48.9 GB, run a41) and the whole sign-off (about
  2 h 46 min), the layout needs more machine time than one round gives,
  and nothing can run beside either route. A route that stops after a
  set number of iterations and goes on from its saved database in a
  later round has not been written.
- The global route stage's leaf trim reads the tree stage's global route,
  and the stage's repairs then move leaves by about 10 ps, so it leaves
  leaves that the ECO trim must catch (run a34). A second trim after the
  repairs stopped in the global router (run a33, GRT-0183) and is not
  committed.
- The clock insertion at SS is 430.6 ps on run a41's finished layout
  against the plan's 350: the clones of the trunk's last level add a level, and the
  leaf trim adds delay to early leaves.
- The flow's own two-corner sessions misjudge the fast corner's clock by
  up to 22 ps on long clock branches (run a25), so hold at FF as the flow
  reads it can differ from sign-off's one-corner figure.
- One of the 30 drawn mutants survives the bench. It holds
  `issue_hit[6]` at 1 where the refill reader loads bin 6's `head_block`
  as the bin drains its last staging block, so the bin's head takes the
  block of the latest burst picked for any bin. The value is never read:
  the same edge clears `holding[6]`, a bin that holds no block has no
  landed beat to drain, and its next read burst loads `head_block` again
  as it sets `holding`. The `multispill` run reaches the case 15 times, 14
  of them loading another block, and every run passes with the mutation
  applied by hand, so no test through the ports can catch it.
- Before repair, the enables of the H register's clock gates were the
  worst setup paths of the tree stage (-219.2 ps, run a19): a gate's clock
  arrives before its registers', and the enable comes from this cycle's
  grant. Hoisting the leaves' common delay above the gates brings their
  clock later; repair closes the rest.
- 3,532 of run a31's 5,506 hold buffers sit on port inputs, because their
  minimum input delay is 0 at the registers' mean arrival. Where an input
  also drives a long path (`egr_ready` to the egress gates' enables,
  `axi_wready` to the write data enables), a hold buffer on the shared
  net costs that path its delay; runs a21 and a25 lost 56 to 74 ps so.
- At power-up `rst_ring_n` must be low 30 ns before `rst_core_n` is
  released, or the core loads an unknown configuration (four-state reset
  simulation). The specification and integration notes say so.
- The power grid's derivation leaves out the vias, whose cut counts have
  not been read, and it shows the M5 straps giving about 60% of the drop,
  since only one M6 strap in four is fed through M7; the other M6 straps
  carry almost no current. The grid is unchanged.
- Revision B reached global route with this RTL (run b03, repeated as
  run b05 in the present build folder: setup -3.0 ps at SS, hold +2.1
  ps, no overflow, no slew violation), and its scan
  hops take 752 hold buffers against revision A's 198, since its chains
  keep revision A's order over its own placement. On a new global route
  its skew passes at SS, TT and FF (58.0, 39.6 and 39.2 ps), and the
  refill reader's staging SRAM leads the registers by 13.5 ps at FF
  against at least 15. It is not routed: its
  route needs about the machine's memory and could not run beside
  revision A's stages. Its equivalence to revision A has not run on a layout of
  revision B, and no hand-off view is committed (`rebuilt` in
  `signoff/pending`).
- Release 1.0 is not marked.
- The congestion picture counts whole guides, which are wider than the
  wires, so its values above 1 are not overflow; the global router
  reported none.
- `duplicates` on `flow/` and `scripts/` still pairs the thread and
  source lines at the head of the stage scripts, the scan procedures of
  `scan_procs.tcl`, `clock_cells.tcl`, `scan_stitch.tcl` and
  `scripts/check_floorplan.tcl`, the clock chain walk of
  `scripts/clock_arrivals.tcl` with `flow/scripts/sta_procs.tcl`, the
  leaf-to-port walk of the ECO stage's subtree trim with `trim_leaves`
  in `clock_cells.tcl` (kept apart, since a shared procedure changes the
  inputs of the tree and global route stages that run a37 has built), and
  the database set-up of the checks in `scripts/`, besides pairs alike in
  shape only. The tree, global route and finish stages now read their
  corners and constraints through `sta_procs.tcl`. In `tb/`, the crossing
  bench repeats the port declarations and top-level instance of the
  four-state reset bench and the scan bench's clock set-up.
- The gate-level starts replay the same stimulus, because the bench seeds
  its own random numbers. The power-up edges before the outputs are defined
  are not judged, as the specification allows.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs `signoff run
--only lock,design,bench,mutants,coverage`, the four-state reset simulation
and the crossing simulation under core reset pulses (`make cdc-sim`), each
with its self-test, synthesis, the scan swap, floorplan, power grid and
placement, `signoff run --early` on the placed database and the floorplan
check with its self-test (about 35 minutes on 8 threads).

`make signoff` builds the rest of the flow: scan stitching, clock tree,
global route with the leaf trim and slew, setup and hold repair (about 30
minutes, with two one-corner sessions of 3 minutes ahead of it), detailed
route on 8 threads, the ECO stage, the swap stage, fill and GDS. The ECO stage works on the detailed
route. `make eco-repair` extracts it, reads each clock leaf's arrival on
that extraction at SS and FF in two one-corner sessions (about a minute
each), and, on those parasitics, moves or strengthens the drivers of
clock nets over the clock pin slew limit, sizes in place a buffer that
drives a net over the slew limit, removes clock buffers above
early SRAMs at FF, trims the clock tree by subtree (a delay buffer in
above early subtrees, one out above late ones), and repairs slew with
buffers up to BUFx10, setup by sizing and swaps, and hold, with the
region round each marker of the detailed route kept out. `make eco` routes the
whole repaired database for at most 30 passes: the global router routes
only the nets that the repair left without wires, and the detailed
router keeps every clean wire. Nets whose wire ends on one of their own
pins at the edge of a router worker lose their wires first, since such
ends stopped the router with DRT-1231 (a pin without access point) in
run a10. Where the router still stops so, the stage lists the pin that
its log names, takes that pin's net's wire off too and runs again, at
most five times. It writes `8_eco.odb`. `make eco-swap` extracts that
database (about a minute) and, at SS, TT and FF on the extraction, gives
each cell on a path under +2.0 ps of setup or hold slack the faster
(setup) or slower (hold) threshold-voltage flavor of the same drawing
where that lowers the sum of the misses; clock tree cells keep theirs
(about 8 minutes, 4.7 GB). It writes `8_eco_swap.odb`, which the finish
stage streams. Markers left by either route
do not stop the flow, and the sign-off's DRC and LVS judge them.
`make signoff` then runs
the whole `signoff run` with `--record` and 12 jobs, which writes its
figures to `runs/signoff.csv`, beside the project's own scripts: the
floorplan check on the final database, the clock check at SS, TT and FF,
the scan shift simulation through every chain and the four-state reset
simulation, each with a self-test on a bad input. Detailed routing alone
took 2 h 25 min (runs a08 and a09) to 3 h 22 min (run a11) and 47.8 GB
of memory on 12 threads, with a swap file beside the machine's 47 GB, and
2 h 33 min and 44.9 GB on 8 threads (run a34), and 4 h 18 min and 47.2
GB with a swap file for run a37's larger netlist; the ECO route of run a34
took 52 min and 32.7 GB. The whole
`signoff run` 2 h 16 min with 8 jobs (run a09) and 2 h 46 min with 12
(run a15, whose routing check reran tiles round its one marker). A
target given with `make -o` on the GDS is not passed to the inner `make`
of the own scripts, which then rebuilds the ECO stage. `make model` runs
the Murphi models with Rumur,
and `make pictures` draws the two pictures of `doc/images` from the global
route stage's database.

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
| `tb/`, `sim/`, `tests/cases/` | testbench, scan, reset and crossing benches, SRAM simulation model, test inputs |
| `model/` | Murphi models of the spill protocol |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | synthesis settings, the stage scripts and the scan chain order |
| `scripts/`, `mk/` | checks of the project's own |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `views/` | committed LEF abstracts and timing models, for `rebuilt` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
