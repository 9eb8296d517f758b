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

The picture shows revision A routed (run a09), without the power grid: the
ten SRAMs (bins 0 to 3 south, 4 to 7 north, the two staging SRAMs
south-west), the lanes on the west edge and the egress on the east edge.
`flow/scripts/finish.tcl` draws it.

## Status

Revision A has been routed without a router violation, streamed to GDS and
taken through a whole `signoff run` with `--record` (run a09, flow commit
e030e02, finish stage run from the routed database without the ECO stage;
figures in `runs/signoff.csv`). It is **not signed off**: the run ends in
SIGNOFF FAIL with 25 checks passing, slack and record failing, and clocks
and electrical open. Each miss stands in `signoff/pending` with its figure
and cause; the record check failed only because the pending row for the
missing record had nothing left to cover, and that row is removed. The
worst misses are setup (-85.9 ps at SS), hold (-48.6 ps at SS, -39.2 at
FF) and clock skew over registers (94.0, 86.5 and 82.4 ps at SS, TT and
FF). Revision B has not been built. The RTL is frozen (see below).

The clock tree stage was changed after seven trials (run a10), and the
flow of commit 123d4b4 took the new tree through global and detailed
route (run a11: 3 h 22 min on 12 threads, no marker). On run a11's
extracted layout, before the ECO stage, setup is -88.5 ps at SS and hold
-94.8 ps at FF, and the registers' clock arrivals spread over 149.4 ps at
SS; 99.5% of them lie within 60 ps, and the late end is one leaf of the
refill gate's subtree, whose net from the subtree's second level at the
die's south edge runs 110 ps round the SRAMs into two chain buffers.

The ECO stage now takes those chain buffers out rather than delaying
every other register to that leaf (runs a12 and a13, `runs/a12_eco.rst`):
9 buffers out and 56 delay buffers in, against 3,255 before, for an
estimated spread of 58.2 ps at SS and 54.8 ps at FF. With setup repaired
by every move of the resizer and hold repaired, its repair reaches setup
-46.2 ps and hold +2.0 ps before routing, on extracted parasitics for
unchanged nets and placement estimates for new ones (run a13, 7.8
minutes). The route of the changed nets alone over the others'
wires did not converge (run a12: 7,120 markers after eight passes, where
run a11's whole route had 809 after five), so the stage now routes the
whole repaired layout again from its guides, as run a11's route did. That
route ran in run a14 (`runs/a14_eco_route.rst`): 60,401 markers after
its first pass and one from pass 23 on, which its later passes, up to
40 minutes each on one thread, did not move. It was stopped in pass 53
after 5 h 12 min, before it saved a database. The route now ends after
30 passes, and a fix stage (`make eco-fix`) reroutes the nets at any
marker left and fails if one remains. No ECO database exists, and no
sign-off has run on this tree.

The table gives the targets of the specification against what has been
measured. The bench, coverage, mutant, gate-level, equivalence and layout
figures come from the whole `signoff run` of run a09 (RTL and testbench of
commit f0eb94b, unchanged since), and the run column names the run behind
each of the others. Runs a05 to a14 are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, eight engines per cycle | at least 8.0 records per cycle | 8.000 | a09, bench `workload` |
| Hot-key spill, read latency 100 cycles | at least 1.0 record per cycle | 1.000 | a09, bench `hotkey` |
| Latency, no contention or spill | at most 11 cycles | 9 | a09, bench `latency` |
| Testbench, 12 runs | BENCH PASS | 16 of 16 items pass | a09 |
| Gate-level runs, 3 random starts and all ones | pass | 24 of 24 items pass, synthesized and routed netlists | a09 |
| Coverage | 90% of lines and branches | 100% of 959 lines and 366 branches | a09 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 and 20 of 20, 2 survivors | a09 |
| Equivalence, synthesized to routed netlist | proved | pass | a09 |
| RTL to routed netlist | proved | pass, 24 of 69,582 points rest on 20,000 random cycles | a09 |
| Clock-domain crossings | pass | pass | a09 |
| Four-state reset simulation | no control output unknown | pass, 5 cases, on RTL and on the routed netlist | a09, `make reset-sim`, `make reset-sim-netlist` |
| Scan shift, every chain | patterns in order, chains invert | pass on the routed netlist, 16 x 1,250 and 1 x 1,801 flops | a09, `make scan-sim` |
| Core clock at SS | 943 ps, no violation | WNS -85.9 ps, 1,471 of 46,494 endpoints, 25.9 ns in all; output `egr_valid[0]` -28.7 ps | a09 |
| Hold at SS, TT and FF | no violation | WNS -48.6 ps at SS, -42.7 at TT, -39.2 at FF; 158, 260 and 580 endpoints | a09 |
| Slew, Liberty's 320 ps | no pin over | 573 pins at SS, 66 at TT, 80 at FF, worst 447 ps | a09 |
| Port registers from the mean clock arrival | within 30 ps (clock plan) | 42.1 ps at SS; sign-off's bar for ASAP7 (47 ps) passes | a09 |
| Clock pin slew at TT | at most 60 ps | 85.3 ps at 8 of 21,801 clock pins | a09 |
| Clock skew over registers, SS, TT, FF | at most 80, 60, 45 ps (specification) | 94.0, 86.5, 82.4 ps; insertion 600.3 ps at SS | a09, `scripts/check_clock.tcl` |
| SRAM clock lead at FF | 15 to 60 ps | 7.1 and 10.6 ps at bins 4 and 7, the others within; bin 1 25.0 ps at SS against 30 | a09, `make check-clock` |
| Utilization, revision A | 44% of the scan netlist | 44.00% | a09, `make check-final` |
| Utilization, revision B | 48% | not built | none |
| SLVT share of cells | at most 32% | 10.45% of 132,303 cells, fill and taps left out | a09, `make check-final` |
| Cells | plan 50,000, ceiling 100,000 (synthesis may hold 1.5 times) | 93,998 after synthesis, 132,303 placed cells routed, 18,902 um2 | a09 |
| Routing | M1 to M7, no violation | pass: no marker, open or short; 1,339,547 um of wire on M2 to M7, 1,527,959 vias | a09 |
| DRC | no class beyond a stock block's | pass | a09 |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | a09 |
| Static IR drop | at most 3% per rail | 1.81% on VDD, 2.19% on VSS (15.3 mV), each rail fed over its 45 M9 pin shapes | a09 |
| Power, workload at 943 ps, TT | none | 140.8 mW, 90.1 mW of it in the SRAMs | a09 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack and record fail, clocks and electrical open, 25 checks pass | a09 |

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
  fill and GDS stream. The ECO stage is scripted, with a fix stage for
  the route's last markers; its repair runs (run a13), and its route has
  not yet ended (run a14, see Open).
- Revision A routed with no router violation and streamed to GDS (runs
  a08 and a09), and a whole `signoff run` with `--record` on run a09's
  views, whose figures are in `runs/signoff.csv`. Equivalence, RTL match,
  crossings, structure, placement, macros, grid, DRC, LVS, routing, power
  and IR drop pass there.
- Own checks in `make signoff`, each seen to fail on a bad input: the
  floorplan check (also utilization, SLVT share and the scan chains on the
  final layout, with a second self-test that cuts a chain), the clock
  skew and insertion check at SS, TT and FF, the scan shift simulation
  through every chain, and the four-state reset
  simulation on RTL and on the routed netlist. The floorplan check and the
  reset simulation also run in CI.
- The structure check's questions on 24 constant AXI4 outputs and 3 unread
  AXI4 inputs, each answered with a reason in `signoff/icicle_hrr_a.toml`.

## Open

Each miss of run a09's whole `signoff run` stands in `signoff/pending` with
its figure and cause, as do the misses of the project's own clock check.

- Timing of revision A is not closed. Run a09 (sign-off, no ECO) ends at
  setup -85.9 ps at SS on 1,471 endpoints, output setup -28.7 ps at
  `egr_valid[0]`, hold -48.6, -42.7 and -39.2 ps at SS, TT and FF, 573
  pins over the 320 ps slew limit at SS and clock pin slew 85.3 ps at TT
  against 60. The setup loss came from hold buffers placed on placement
  parasitics (eight of them on the AXI4 error counters' increment). Hold
  repair now keeps 60 ps of setup margin on that estimate, but in run a10
  setup still went from -44.2 ps after its repair to -96.2 ps once the
  hold buffers were routed globally, and three refill scan inputs miss
  hold by up to 99 ps at FF on global route parasitics, which the
  placement estimate of the refill subtree does not show.
- Clock skew over registers is 94.0, 86.5 and 82.4 ps at SS, TT and FF
  against 80, 60 and 45 (run a09). The tree was balanced on placement
  estimates that read some long clock wires up to 56 ps slower than they
  are once routed, and the refill registers' subtree keeps its wire delay
  at FF. The clock check took the ten SRAMs into the spread until this
  run, which read 125.6 ps at SS; it now counts registers only, as the
  specification defines skew.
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
- The ECO stage has not finished on any route. On run a11's route its
  repair runs in 7.8 minutes (run a13). The route of the whole repaired
  layout from its guides (run a14) held one marker from pass 23 and was
  stopped in pass 53 after 5 h 12 min, unsaved. Routes of the changed
  nets alone stopped with DRT-1231 (run a10) or stalled at about 7,000
  markers (run a12). The route now stops after 30 passes (about
  3 h 15 min) and the fix stage reroutes the nets at any marker left; a
  reroute of two nets with every other wire kept still works on every
  tile and made 4,490 markers on kept wires by 80% of its first pass
  (trial t11, stopped there), so the fix stage is not expected to be
  quick and its time is not known.
  With the finish stage and a sign-off run (2 h 16 min in run a09), the
  ECO stage to sign-off takes about six hours. `make signoff`, which
  runs the stage, has therefore not run to the end. The run a09 sign-off
  ran with the routed GDS held as built.
- The worst setup paths after the ECO repair (-46.2 ps estimated, run
  a13) start at `egr_ready[0]`: the port's wire takes 97 ps at 42.5 fF
  and 145 ps of slew, and the path passes seven cells to the egress entry
  registers of bin 0, whose clock arrives 82 ps before that of the
  register that the port's input delay refers to, with the derates
  counted.
- The SRAM clock taps miss their lead on run a09: bin 1 leads the
  registers by 25.0 ps at SS against 30, and bins 4 and 7 by 7.1 and
  10.6 ps at FF against 15. The chain that each tap built ran back and
  forth between the tap and the SRAM; the stage now grows it at the tap
  behind a BUFx12f.
- Detailed routing takes 2 h 25 min to 3 h 22 min on 12 threads and
  47.8 GB of memory (runs a08, a09 and a11), so a swap file is needed on
  this 47 GB machine.
- `egr_ready` arrives 420 ps after the clock and reaches 393 registers per
  bin through their hold choice (see the setup item above).
- At power-up `rst_ring_n` must be low 30 ns before `rst_core_n` is
  released, or the core loads an unknown configuration (four-state reset
  simulation). The specification and integration notes say so.
- After a spill of every bin, one bin can stay in spill state under
  continued traffic and the router then runs at 7.51 records per cycle
  rather than 8 (bench `multispill`, threshold 7.5).
- The cell count (94,008 after synthesis) is far above the planned 50,000,
  with `SKID_DEPTH` at 3 because depth 2 gives only 5.33 records per cycle
  (run a01). It stands in `signoff/pending` as `planned_cells`.
- The power grid pitches are not derived from the 3% drop budget; sign-off
  fed the grid over its 45 M9 pin shapes for each rail.
- Revision B, the pin comparison script and the A-to-B equivalence are not
  started.
- 2 mutants survive the bench, both in the refill reader. One changes only
  a register that is never read afterwards. The other changes
  `issue_cancel`, which the unmutated design never takes.
- `cts.tcl` and `eco_clock.tcl` keep their own copies of the clock net
  driver walk, and the stage scripts their own two-corner Liberty
  loader, which `flow/scripts/sta_procs.tcl` now holds for the clock
  reports in `scripts/`. They move onto it at their next change, since a
  change to a stage script rebuilds that stage and every later one.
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
threads, the ECO stage (extraction, clock balance, slew, setup and hold
repair on extracted parasitics, saved as `make eco-repair`, then a route
of the whole repaired layout from its guides for 30 passes, `make eco`,
and a reroute of the nets at any marker left, `make eco-fix`), fill and
GDS. It then runs
the whole `signoff run` with `--record` and 12 jobs, which writes its
figures to `runs/signoff.csv`, beside the project's own scripts: the
floorplan check on the final database, the clock check at SS, TT and FF,
the scan shift simulation through every chain and the four-state reset
simulation, each with a self-test on a bad input. Detailed routing alone
took 2 h 25 min (runs a08 and a09) to 3 h 22 min (run a11) and 47.8 GB
of memory, with a swap file beside the machine's 47 GB, and the whole
`signoff run` 2 h 16 min with 8 jobs (run a09). A target given with
`make -o` on the GDS is not passed to the inner `make` of the own
scripts, which then rebuilds the ECO stage. `make model` runs the Murphi models with Rumur.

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
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
