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

![Revision A by unit, global route of run a31](doc/images/icicle_hrr_a_units.png)

The picture shows revision A after the global route stage of run a31:
registers, clock gates and SRAMs coloured by unit (logic cells without a
unit's name in grey), the ten SRAMs outlined (bins 0 to 3 south, 4 to 7
north, the two staging SRAMs south-west), the monitor keep-out and the pins
on each edge. `doc/images/icicle_hrr_a_congestion.png` beside it gives the
guide demand of that global route over each gcell's tracks; `make
pictures` draws both.

## Status

Revision A is **not signed off**. Its closure restarted upstream of the
layout: the RTL now distributes the core reset through 36 local reset
registers and resets only control state, the ingress H register, skid head
and egress entries load through their clock gates' enables, and the refill
reader's issue cancel, which could not fire, is removed. The clock tree is
replanned (specification 6.2): clock pin above the die's centre, clock
gates and wide trunk buffers cloned and placed among their loads, delay
hoisted up the tree, a leaf trim read at SS and FF, scan chains cut again
along the tree, and hold repaired with the two smallest HB delay cells.

Run a31 (record `runs/a21_groute.rst`, scripts of commit e68c3ea) reaches
global route with no overflow, setup +4.5 ps at SS and hold +2.0 ps on
global route parasitics, with 5,506 hold buffers (20,989 in run a15) and
114,033 instances. Its register skew on a new global route read 49.2 ps at
FF against 45, over the start condition of a detailed route. Run a34
(record `runs/a34_route.rst`) routed it in detail anyway, to measure the
route and the skew on real wires: 2 h 33 min at 8 threads, 44.9 GB peak,
no marker. On that route the skew is 55.7, 55.9 and 61.3 ps at SS, TT
and FF against 80, 60 and 45, with the same leaves at the ends as on the
global route. Its ECO stage (commit 3bfaa44: a leaf trim on the
extraction, slew, setup and hold repair, 1,431 nets routed again) left
544 markers in its ECO route, and its finished layout reads setup -19.6
ps at SS, hold -9.8 ps at FF and skew at FF 56.8 ps.

The ECO stage of commit 4ca9f95 answers two causes found on run a34. A
per-leaf trim makes the untrimmed leaves under the same gate earlier, so
the trim now moves whole subtrees. The slew repair put 27 BUFx16f and
BUFx12f buffers into the crossbar, where 505 of the markers lay, so it now
uses BUFx10 at most, and the ECO route also frees held M2 wires over
changed cells. Run a36 (that ECO stage on run a34's route) adds 23 delay
buffers and removes 9. On its repaired database, with the route's
extraction on every unchanged net, skew reads 70.0, 46.2 and 41.4 ps at
SS, TT and FF, within all three limits, and setup +9.1 ps and hold +4.0
ps before its ECO route. The second change did not cure the ECO route:
it read 4,494 violations after 7 passes, mostly in the same crossbar
region, and was stopped. That region's nets reach 413.7 ps on the
detailed route's extraction against the 320 ps slew limit at SS, which
the global route stage's repair did not see.

On run a34's finished layout (544 markers), `signoff run --only` passes
size, equiv, rtl, structure, crossings, gatesim (24 of 24 items),
placement, macros, grid, power (137.3 mW at TT), ir, parasitics,
corners, sdc, constrained, exceptions and clocks (clock pin slew now
within its limit; its one failed item asked that the pending row for it
go, which is done). Slack misses setup by 19.6 ps at SS (56 endpoints, the spill
writer into its staging SRAM) and hold by 4.1 ps at FF (5 scan hops), and
electrical finds 48 pins over the slew limit at SS (worst 498.4 ps in the
crossbar); both stand in `signoff/pending` with run a34's figures. The
routing, DRC and LVS checks have not read it. Sign-off's clocks check
does not hold register skew to the specification's limits, which
`make check-clock` does (56.8 ps at FF against 45 on run a34).

The last whole sign-off is run a15, on the RTL before these changes and the
first tree (SIGNOFF FAIL, 23 checks passing, record in
`runs/a15_eco_signoff.rst`). `signoff/pending` gives run a34's figures,
from its partial sign-off, its router and `make check-clock`.
Revision B has been built through global route from the closure's
netlist and revision A's chain order (run b02, record
`runs/b02_groute.rst`): setup -16.3 ps at SS and hold +1.6 ps on global
route parasitics, skew 70.7, 49.1 and 43.7 ps at SS, TT and FF on a new
global route, all ten SRAM leads within their limits. Its flow, pin
check, sign-off configuration and hand-off views are written.

The table gives the targets of the specification against what has been
measured. Bench, coverage and mutant figures come from commit 65ea870's
RTL and testbench (`signoff run --only lock,design,bench,mutants,coverage`,
the same as CI); the RTL has not changed since. Layout figures of run a31
are at the global route stage, on global route parasitics; those of run
a34 on its routed and extracted layout from the flow's own reports and
`make check-clock`; those of run a15 are the last sign-off's, on the old
RTL and tree.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, eight engines per cycle | at least 8.0 records per cycle | 8.000 | commit 65ea870, bench `workload` |
| Hot-key spill, read latency 100 cycles | at least 1.0 record per cycle | 1.000 | commit 65ea870, bench `hotkey` |
| Rate after every bin has spilled | at least 8.0 records per cycle | 8.000, reached 2,407 cycles after the engines' release | commit 65ea870, bench `multispill` |
| Latency, no contention or spill | at most 11 cycles | 9 | commit 65ea870, bench `latency` |
| Testbench, 12 runs | BENCH PASS | 16 of 16 items pass | commit 65ea870 |
| Coverage | 90% of lines and branches | 100% of lines and branches | commit 65ea870 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 20 of 20, 1 survivor | commit 65ea870 |
| Four-state reset simulation | no control output unknown | pass, 5 cases, each reset at exactly its 40 ns minimum | commit 65ea870, `make reset-sim` |
| Gate-level runs, equivalence, crossings, structure | pass | pass on run a34's finished netlist (size, equiv, rtl, structure, crossings, gatesim with 24 of 24 items) | a34, `signoff run --only` |
| Core clock at SS | 943 ps, no violation | WNS -19.6 ps on run a34's finished layout (finish stage's report); +4.5 ps at global route (a31); +9.1 ps after run a36's ECO repair, before its route | a34, a31, a36 |
| Hold at SS and FF | no violation | WNS -5.9 ps at SS and -9.8 ps at FF on run a34's finished layout; +2.0 ps at global route (a31) | a34, a31 |
| Hold buffers | a few thousand (plan) | 5,506 (134 scan hops, 3,532 port inputs, 126 SRAM pins, 1,714 other) | a31 |
| Clock skew over registers, SS, TT, FF | at most 80, 60, 45 ps | 62.7, 56.3, 56.8 ps on run a34's finished layout (`make check-clock`): FF misses; 70.0, 46.2, 41.4 ps on run a36's repaired database before its ECO route (estimate) | a34, a36 |
| Clock insertion at SS | about 350 ps (plan), at most 700 | 398.8 ps on run a34's finished layout; 427.1 ps on run a31's global route (first tree: 501 ps routed) | a34, a31 |
| SRAM clock lead, SS, TT, FF | 30-90, 20-70, 15-60 ps | all ten within at every corner on run a34's finished layout (`make check-clock`) | a34 |
| Global route overflow | none | none (25.4% of the tracks) | a31 |
| Utilization, revision A | 44% of the scan netlist (frozen outline) | 42.73% of the current netlist | a20, `make check-floorplan` |
| Utilization, revision B | 48% | 46.60% of the current netlist (floorplan of run b02) | b02 |
| Cells | about 94,000 after synthesis (corrected plan), ceiling 100,000 | 86,234 after synthesis (sign-off's count: 86,224) | a20, a29 |
| Placement, macros, grid, IR drop, power | sign-off | pass on run a34's finished layout; power 137.3 mW at TT | a34, `signoff run --only` |
| Routing, DRC, LVS | sign-off | not run on the new layout; run a34's detailed route ended with no marker and its ECO route with 544; run a15: routing and LVS fail on one short, DRC passes | a34, a15 |
| Sign-off | SIGNOFF PASS | not run whole on the new layout; `signoff run --only` on run a34's finished layout: 16 checks pass, clocks fails only on a stale pending row (removed since), slack and electrical open, routing, DRC and LVS not run; run a15: SIGNOFF FAIL, 23 checks pass | a34, a15 |

The skew and SRAM lead figures of run a31 come from a trial script kept
outside the repository, which routes the stage's database globally again
and reads one corner per session with the same limits as
`scripts/check_clock.tcl`; `make check-clock` reads only a final layout.
Run a36's skew is `scripts/check_clock.tcl` run by hand on its repaired
database with run a34's extraction.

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
outlines at 44% and 48%. The closure's RTL changes of commits 7432e40 and 7d5d525, each
with its reason from run a15's report or the review, re-freeze it. The
outline stays as frozen, since the locked limits hold its die area as a
goal, so the new scan netlist (13,815.9 um2 of cells, 86,234 cells after
synthesis, run a20) fills 42.73% of revision A's core and 46.60% of
revision B's.

| Revision | Die width | Die height | Core width | Core height | Utilization now |
|---|---|---|---|---|---|
| A0 | 314.820 um | 225.720 um | 310.500 um | 221.400 um | 42.73% |
| B0 | 314.820 um | 207.360 um | 310.500 um | 203.040 um | 46.60% |

The scan chain order of revision A is committed in `flow/scan_chains.txt`,
written by the tree stage of run a29, whose database runs a30 and a31
start from: 16 clk_core chains of 1,252 or 1,253 flops and one clk_ring
chain of 1,801, cut along the clock tree so that 19,437 of 21,837 hops
join two flops on one clock leaf. Revision B reads it unchanged.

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
  than those registers; 2,760 reset flops, all control state; every port
  handshake flop held in reset by the second stage or its unit's local
  reset (specification 4.3).
- After a spill of every bin, the bench `multispill` requires 8.0 records
  per cycle and reaches it 2,407 cycles after the engines' release, 1,500
  of them under long write stalls, then holds it over 1,024 cycles while
  one bin stays in spill state at one record per cycle. The 7.51 records
  per cycle listed before was the first 256-cycle window after the lanes
  restart, which holds the pipeline's refill; the spill engine had no
  fault (design review finding 18).
- The refill reader's issue cancel could not fire (finding 25) and is
  removed.
- The flow to GDS as scripts of the project's own, with the replanned
  clock tree (specification 6.2), scan chains cut along the tree, hold
  repair with HB1xp67 and HB2xp67 reported by class, incremental global
  routes after each repair, and a planned `scan_en` tree (specification
  4.1). Run a31 meets setup and hold at global route.
- The ECO stage works on the detailed route: it repairs by sizing, swaps,
  clock driver moves and a few buffers on the extracted layout and routes
  only the nets that it changed, with every other wire held. The whole
  reroute of the first ECO round, the second round's switch and the
  unsourced tree step are removed. It ran on a copy of run a15's layout
  (setup -51.3 to -17.8 ps before routing, 540 nets to route) and on run
  a34's route (1,431 nets routed again); its route of them does not yet
  end clean (Open).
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

The misses stand in `signoff/pending` with their figures and causes from
run a34. Only a whole sign-off of a clean route can show which remain.

- Revision A's ECO route does not end clean. Run a34's left 544 markers
  and run a36's read 4,494 violations after 7 passes when it was
  stopped, both mostly in the
  crossbar between (115, 78) and (150, 110) um, where 67 nets of the
  detailed route's extraction are over the 320 ps slew limit at SS (up to
  413.7 ps) and the ECO's slew buffers land between held wires. The
  worst net reads 216 ps on global route parasitics: the crossbar's
  routed wires load their drivers about twice their global route
  estimate, beyond the global route stage's 20% slew margin, and that
  stage also repairs slew only before its setup and hold repairs, which
  leave violations up to 384 ps. The fix belongs before the detailed
  route, and then a new route, ECO and `make signoff`.
- Run a34 was routed with skew at FF over its limit on a global route
  (49.2 ps against 45), outside the start condition, to measure the route
  (2 h 33 min at 8 threads, 44.9 GB peak). Its finished layout misses
  setup (-19.6 ps at SS, from the spill writer's `unread[13]` to the
  write staging SRAM's `wd_in[94]`, whose clock runs ahead of the
  registers), hold (-9.8 ps at FF, from `scan_in[3]` to ingress lane 7's
  `skid_head[123]`) and skew at FF (56.8 ps). Run a36's subtree trim brings skew within the limits on an
  estimate (SS 70.0 ps, TT 46.2, FF 41.4), not yet on a routed layout.
- The global route stage's leaf trim reads the tree stage's global route,
  and the stage's repairs then move leaves by about 10 ps, so it leaves
  leaves that the ECO trim must catch (run a34). A second trim after the
  repairs stopped in the global router (run a33, GRT-0183) and is not
  committed.
- Every layout check of sign-off has not run on the new netlist.
- The clock insertion at SS is 399 ps on run a34's layout against the
  plan's 350: the clones of the trunk's last level add a level, and the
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
- The power grid pitches are not derived from the 3% drop budget; sign-off
  fed the grid over its 45 M9 pin shapes for each rail.
- Revision B reached global route (run b02) but misses the start
  condition of a detailed route on setup (-16.3 ps at SS against -10),
  and its scan hops take 1,069 hold buffers against revision A's 134,
  since its chains keep revision A's order over its own placement. It is
  not routed: its route needs about 45 GB and could not run beside
  revision A's. Its equivalence to revision A has not run on a layout of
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
  in `clock_cells.tcl` (kept apart so that the tree and global route
  stages' inputs stay as run a31 built them), and the
  database set-up of the checks in `scripts/`, besides pairs alike in
  shape only. The tree, global route and finish stages now read their
  corners and constraints through `sta_procs.tcl`.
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
route on 8 threads, the ECO stage, fill and GDS. The ECO stage works on the detailed
route. `make eco-repair` extracts it, reads each clock leaf's arrival on
that extraction at SS and FF in two one-corner sessions (about a minute
each), and, on those parasitics, moves or strengthens the drivers of
clock nets over the clock pin slew limit, removes clock buffers above
early SRAMs at FF, trims the clock tree by subtree (a delay buffer in
above early subtrees, one out above late ones), and repairs slew with
buffers up to BUFx10, setup by sizing and swaps, and hold, with the
region round each marker of the detailed route kept out. `make eco` routes only the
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
of memory on 12 threads, with a swap file beside the machine's 47 GB, and
2 h 33 min and 44.9 GB on 8 threads (run a34); the ECO route of run a34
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
