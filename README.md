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
taken through a whole `signoff run` (run a08, flow commit 51a059f, finish
stage run from the routed database). It is **not signed off**: the run
ends in SIGNOFF FAIL: 24 checks pass, and slack, clocks, electrical, sdc
and record fail. Each miss stands in `signoff/pending` with its figure and
cause, except the sdc items, which the configuration now answers. The ECO
stage repaired most of the timing on extracted parasitics, but its detailed
route was stopped after a first iteration that left 16,194 violations, so
no ECO database has been streamed. Revision B has not been built. The RTL
is frozen (see below).

Run a09 (flow commit e030e02) rebuilt the clock tree, legalized while it
is balanced, and repaired hold and slew before detailed routing. It was
routed with no router violation and streamed to GDS without the ECO stage.
On its extracted layout, clock skew at SS fell from 216.9 to 125.6 ps and
hold from -132.2 to -44.3 ps, while setup fell from -56.9 to -85.9 ps,
because hold buffers placed on placement parasitics lengthened the AXI4
error counters' paths. No `signoff run` has read run a09's views, so the
table below keeps the figures of run a08 where it names a08.

The table gives the targets of the specification against what has been
measured. The bench, coverage, mutant, gate-level, equivalence and layout
figures come from the whole `signoff run` of run a08 (RTL and testbench of
commit f0eb94b, unchanged since), and the run column names the run behind
each of the others. Runs a05 to a09 are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, eight engines per cycle | at least 8.0 records per cycle | 8.000 | a08, bench `workload` |
| Hot-key spill, read latency 100 cycles | at least 1.0 record per cycle | 1.000 | a08, bench `hotkey` |
| Latency, no contention or spill | at most 11 cycles | 9 | a08, bench `latency` |
| Testbench, 12 runs | BENCH PASS | 16 of 16 items pass | a08 |
| Gate-level runs, 3 random starts and all ones | pass | 24 of 24 items pass, synthesized and routed netlists | a08 |
| Coverage | 90% of lines and branches | 100% of 959 lines and 366 branches | a08 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 and 20 of 20, 2 survivors | a08 |
| Equivalence, synthesized to routed netlist | proved | pass | a08 |
| RTL to routed netlist | proved | pass, 24 of 69,582 points rest on 20,000 random cycles | a08 |
| Clock-domain crossings | pass | pass | a08 |
| Four-state reset simulation | no control output unknown | pass, 5 cases, on RTL and on the routed netlist | a08, `make reset-sim`, `make reset-sim-netlist` |
| Scan shift, every chain | patterns in order, chains invert | pass on the routed netlist, 16 x 1,250 and 1 x 1,801 flops | a08, `make scan-sim` |
| Core clock at SS | 943 ps, no violation | WNS -56.9 ps, 1,320 of 46,494 endpoints, 19.2 ns in all | a08 |
| Hold at SS, TT and FF | no violation | WNS -132.2 ps at SS, -115.8 at TT, -105.0 at FF; 815, 1,436 and 2,314 endpoints | a08 |
| Slew, Liberty's 320 ps | no pin over | 1,904 pins at SS, 323 at TT, 212 at FF, worst 548 ps | a08 |
| Port registers from the mean clock arrival | within 30 ps (clock plan) | 40.4 ps at SS; sign-off's bar for ASAP7 (47 ps) passes | a08 |
| Clock pin slew at TT | at most 60 ps | 81.5 ps at 9 of 21,801 clock pins | a08 |
| Clock skew, SS, TT, FF | at most 80, 60, 45 ps (specification) | 125.6, 104.6, 90.9 ps; insertion 600.3 ps at SS | a09, `make check-clock` |
| SRAM clock lead at FF | 15 to 60 ps | 7.1 and 10.6 ps at bins 4 and 7, the others within; bin 1 25.0 ps at SS against 30 | a09, `make check-clock` |
| Utilization, revision A | 44% of the scan netlist | 44.00% | a08, `make check-final` |
| Utilization, revision B | 48% | not built | none |
| SLVT share of cells | at most 32% | 11.23% of 122,076 cells, fill and taps left out | a08, `make check-final` |
| Cells | plan 50,000, ceiling 100,000 (synthesis may hold 1.5 times) | 93,998 after synthesis, 122,076 placed cells routed, 18,025 um2 | a08 |
| Routing | M1 to M7, no violation | pass: no marker, open or short; 1,323,912 um of wire on M2 to M7, 1,453,199 vias | a08 |
| DRC | no class beyond a stock block's | pass | a08 |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | a08 |
| Static IR drop | at most 3% per rail | 2.35% (16.4 mV), each rail fed over its 45 M9 pin shapes | a08 |
| Power, workload at 943 ps, TT | none | 139.5 mW, 90.1 mW of it in the SRAMs | a08 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks, electrical, sdc and record fail, 24 checks pass | a08 |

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
  taps, global route with slew, setup and hold repair, detailed route, the
  ECO stage, fill and GDS stream.
- Revision A routed with no router violation and streamed to GDS (run
  a08), and a whole `signoff run` on it. Equivalence, RTL match,
  crossings, structure, placement, macros, grid, DRC, LVS, power and IR
  drop pass there.
- Own checks in `make signoff`, each seen to fail on a bad input: the
  floorplan check (also utilization, SLVT share and the scan chains on the
  final layout, with a second self-test that cuts a chain), the clock skew and insertion check at SS, TT and FF, the
  scan shift simulation through every chain, and the four-state reset
  simulation on RTL and on the routed netlist. The floorplan check and the
  reset simulation also run in CI.
- The structure check's questions on 24 constant AXI4 outputs and 3 unread
  AXI4 inputs, each answered with a reason in `signoff/icicle_hrr_a.toml`.

## Open

Each miss of run a08's whole `signoff run` stands in `signoff/pending` with
its figure and cause, and the rows of the project's own clock check carry
run a09's figures.

- Timing of revision A is not closed. Run a08 (sign-off) ended at setup
  -56.9 ps at SS, hold -132.2 ps at SS and -105.0 ps at FF, and 1,904 pins
  over the 320 ps slew limit at SS. Run a09 (own figures on its extracted
  layout) ends at setup -85.9 ps and hold -44.3 ps at SS, with clock skew
  of 125.6, 104.6 and 90.9 ps at SS, TT and FF against 80, 60 and 45.
- The clock tree is still too deep. About 600 ps of insertion at SS, with
  5% derates, costs a pair of registers whose clock paths part near the
  root up to 60 ps of hold margin, so hold repair put 13,620 buffers in
  after the tree and 10,209 after global routing (run a09), most of them on
  scan hops and port inputs. The hold repair on placement parasitics also
  cost setup 80 ps on the AXI4 error counters, whose increment now passes
  eight hold buffers. The next run needs a shallower tree and a setup
  margin on that repair.
- The ECO stage now repairs setup by flavor swaps only, which change no
  wire, and routes only the nets of new cells. It has not run on a routed
  database in that form, and no ECO database has been streamed. Run a08
  showed that `repair_design` stops with RSZ-0074 on a routed database, so
  slew is repaired before routing (20% margin, run a09).
- `make signoff` runs the stages in order (route, ECO, finish) and records
  the command's figures. Runs a08 and a09 streamed the routed database
  without the ECO (`FINISH_INPUT`), so a clean `make signoff` has not yet
  run to the end, and `runs/signoff.csv` has no row.
- The SRAM clock taps miss their lead (run a09): bin 1 leads the registers
  by 25.0 ps at SS against 30, and bins 4 and 7 by 7.1 and 10.6 ps at FF
  against 15. The chain buffer that each tap places half way to its SRAM
  drives a long wire.
- Detailed routing takes about 2 h 25 min on 12 threads and 47.8 GB of
  memory (runs a08 and a09), so a swap file is needed on this 47 GB
  machine.
- `egr_ready` arrives 420 ps after the clock and reaches 393 registers per
  bin through their hold choice.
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
threads, the ECO stage (extraction, setup repair by flavor swaps and hold
repair on extracted parasitics, route of the changed nets), fill and GDS.
It then runs the whole `signoff run` with `--record`, which writes its
figures to `runs/signoff.csv`, beside the project's own scripts: the floorplan check on the final database, the clock check at
SS, TT and FF, the scan shift simulation through every chain and the
four-state reset simulation, each with a self-test on a bad input. Detailed
routing alone took 2 h 30 min and 47.8 GB of memory, with a swap file
beside the machine's 47 GB (run a08), and the whole `signoff run` 2 h 25 min
on 8 threads. `make model` runs the Murphi models with Rumur.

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
