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

![Revision A placed](doc/images/icicle_hrr_a_placed.png)

The picture shows revision A after placement (run a02): cell density, the
ten SRAMs (bins 0 to 3 south, 4 to 7 north, the two staging SRAMs
south-west) and the monitor blockage left of centre. A routed picture
follows once a run has streamed its GDS.

## Status

Revision A has been taken through the clock tree and global routing (runs
a06 and a07). It is **not signed off**: detailed routing of run a06 was
stopped in its second iteration (67,155 violations after the first, 46.3 GB
of memory), so no routed database, GDS or whole `signoff run` exists yet,
and revision B has not been built. The RTL is frozen (see below).

The table gives the targets of the specification against what has been
measured. The bench, coverage and mutant figures come from `make bench` on
the testbench of commit f0eb94b, and the run column names the run behind
each of the others. Runs a05 to a07 are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, eight engines per cycle | at least 8.0 records per cycle | 8.000 | bench `workload` |
| Hot-key spill, read latency 100 cycles | at least 1.0 record per cycle | 1.000 | bench `hotkey` |
| Latency, no contention or spill | at most 11 cycles | 9 | bench `latency` |
| Testbench, 12 runs | BENCH PASS | 12 of 12 pass | `make bench` |
| Gate-level runs, 3 random starts and all ones | BENCH PASS | 24 of 24 items pass, synthesized and clock-tree netlists | `signoff run --only gatesim` on the tree of run a05 |
| Coverage | 90% of lines and branches | 100% of 959 lines and 366 branches | `make bench` |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 and 20 of 20, 2 survivors | `make bench` |
| Equivalence, RTL to layout netlist | proved | pass, with 24 of 69,582 points resting on 20,000 random cycles | `signoff run --only equiv` on the tree of run a05 |
| Clock-domain crossings | pass | pass | `signoff run --only crossings` on the tree of run a05 |
| Four-state reset simulation | no control output unknown | pass, 5 cases | `make reset-sim` |
| Scan shift, every chain | patterns in order, chains invert | pass on a clock-tree netlist, 16 x 1,250 and 1 x 1,801 flops | `make scan-sim` on a05 trial |
| Core clock at SS | 943 ps, no violation | WNS -51.1 ps, TNS -3.0 ns after global routing, before hold repair | a07 |
| Hold at SS and FF | no violation | WNS -150.8 ps after global routing, hold left to the ECO stage | a07 |
| Port registers from the mean clock arrival | within 30 ps | 39.9 ps at SS, 34.6 ps at FF after the tree | a06 |
| Clock skew at SS | at most 80 ps (specification) | 188 ps after the tree | a06 |
| Utilization, revision A | 44% of the scan netlist | 44.00% | a04, a06 |
| Utilization, revision B | 48% | not built | none |
| SLVT share of cells | at most 32% | 11.98% at placement | a04, a06 |
| Cells | plan 50,000, ceiling 100,000 (synthesis may hold 1.5 times) | 94,008 after synthesis, 129,590 instances after global routing | a04, a07 |
| Routing | M1 to M7, no overflow | global route without overflow, 26% of tracks; detailed route stopped with 67,155 violations after its first iteration | a06, a07 |
| Static IR drop | at most 3% per rail | not run | none |
| Sign-off | SIGNOFF PASS at each level | early run PARTIAL (lock, placement, exceptions, constrained, sdc pass) | CI |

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
  self-checking testbench whose 12 runs pass on RTL and on gate-level
  netlists from random starts. Coverage (100%) and mutants run in CI.
- The flow to GDS as scripts of the project's own: synthesis, scan swap,
  floorplan, power grid, placement, scan stitching (chain order committed),
  clock tree with gate and leaf balancing and SRAM clock taps, global route
  with repair, detailed route, fill and GDS stream, and an ECO script.
- Own checks, each seen to fail on a bad input: the floorplan check (CI),
  the four-state reset simulation (CI), the scan shift simulation through
  every chain, and the clock skew and insertion check at SS, TT and FF.
- The structure check's questions on 24 constant AXI4 outputs and 3 unread
  AXI4 inputs, each answered with a reason in `signoff/icicle_hrr_a.toml`.

## Open

- Detailed routing, GDS and the whole `signoff run` of revision A, and
  everything of revision B. The first detailed route (run a06) took 42
  minutes for its first iteration on 12 threads and peaked at 46.3 GB, on a
  machine of 47 GB. `make signoff` is written but has not been run to the
  end.
- Timing after global routing is not closed. With hold repaired there on
  placement parasitics, setup read -558.3 ps on the SRAM write data (run
  a06), so that stage now repairs setup only (run a07). Hold is to be
  repaired on routed parasitics by the ECO script (`flow/scripts/eco.tcl`),
  which has not run and is not yet part of `make signoff`.
- The clock tree inserts 646 ps at SS with 188 ps of skew, above the
  specification's 80 ps. Clock gates sit on a deep tree of their own, and
  the refill gate (an ICGx1) drives its subtree with a 182 ps slew. Upsizing
  the gates alone moved the latest gate by only 16 ps (trial). Scan hops
  between leaves are half of all hold endpoints, and the chains are not yet
  reordered by leaf after the tree.
- `egr_ready` arrives 420 ps after the clock and reaches 393 registers per
  bin through their hold choice, which misses setup after the tree.
- Port registers lie up to 39.9 ps from the mean clock arrival (limit 30).
- At power-up `rst_ring_n` must be low 30 ns before `rst_core_n` is
  released, or the core loads an unknown configuration (four-state reset
  simulation). The specification and integration notes say so.
- After a spill of every bin, one bin can stay in spill state under
  continued traffic and the router then runs at 7.51 records per cycle
  rather than 8 (bench `multispill`, threshold 7.5).
- The cell count (94,008 after synthesis) is far above the planned 50,000,
  with `SKID_DEPTH` at 3 because depth 2 gives only 5.33 records per cycle
  (run a01). It stands in `signoff/pending` as `planned_cells`.
- The power grid pitches are not derived from the 3% drop budget, and no
  drop has been computed.
- 2 mutants survive the bench, both in the refill reader. One changes only
  a register that is never read afterwards. The other changes
  `issue_cancel`, which the unmutated design never takes.
- The gate-level starts replay the same stimulus, because the bench seeds
  its own random numbers. The power-up edges before the outputs are defined
  are not judged, as the specification allows.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs `signoff run
--only lock,design,bench,mutants,coverage`, the four-state reset simulation
with its self-test, synthesis, the scan swap,
floorplan, power grid and placement, `signoff run --early` on the placed
database and the floorplan check with its self-test (about 35 minutes on 8
threads). `make signoff` builds the rest of the flow (scan stitching, clock
tree, global route with setup repair, detailed route on 12 threads, fill
and GDS)
and then runs the whole `signoff run` beside the project's own scripts:
the floorplan check on the final database, the clock check at SS, TT and
FF, the scan shift simulation through every chain and the four-state reset
simulation, each with a self-test on a bad input. It has not yet run to the
end. The first detailed route alone took 42 minutes for its first iteration
on 12 threads and peaked at 46.3 GB of memory (run a06). `make model` runs
the Murphi models with Rumur.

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
