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

The picture shows revision A after global placement (run a02): cell
density, the ten SRAMs (bins 0 to 3 south, 4 to 7 north, the two staging
SRAMs south-west) and the monitor blockage left of centre.

## Status

Revision A is synthesized, scan-swapped, floorplanned, powered and placed
at SS with a placed worst setup slack of -42.2 ps. It is **not signed off**:
a trial of scan stitching, the clock tree and global routing ran on an
earlier netlist (run a03), but no routed database, GDS or whole `signoff
run` exists yet, and revision B has not been built. The figures below come
from the commit that adds run record a04 (RTL, testbench and flow as
committed there) unless a row names another run.

The table gives the targets of the specification against what has been
measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, eight engines per cycle | at least 8.0 records per cycle | 8.000 | bench `workload` |
| Hot-key spill, read latency 100 cycles | at least 1.0 record per cycle | 1.000 | bench `hotkey` |
| Latency, no contention or spill | at most 11 cycles | 9 | bench `latency` |
| Testbench, 12 runs | BENCH PASS | 12 of 12 pass | `signoff run --only design,bench` |
| Mutants | 26 of 30, 14 of 20 control | pass, 28 of 30 and 20 of 20, 2 survivors | `signoff run --only mutants` |
| Core clock at SS, placed | 943 ps, WNS at least -47 ps at placement | WNS -42.2 ps, TNS -20.9 ns | a04 |
| Utilization, revision A | 44% of the scan netlist | 44.00% | a04 |
| Utilization, revision B | 48% | not built | none |
| SLVT share of cells | at most 32% | 11.98% | a04 |
| Cells | plan 50,000, ceiling 100,000 | 94,008 after synthesis, 99,394 placed | a04 |
| Hold at SS and FF | no violation | -40.8 ps at SS, -38.7 ps at FF after the clock tree, earlier netlist | a03 |
| Static IR drop | at most 3% per rail | not run | none |
| Sign-off | SIGNOFF PASS at each level | early run PARTIAL (lock, placement, exceptions, constrained, sdc pass) | a02 |

## Closed

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  integration notes and the design review table with 17 findings.
- Full-size RTL of every unit, a reference model and a self-checking
  testbench whose 12 runs pass, including six directed cases found by the
  Murphi models (`make model`, outside CI).
- Constraints for `func` and `shift`, synthesis, the scan flop swap, the
  floorplan, the power grid and placement as scripts of the project's own,
  with a floorplan check that is seen to fail on a rotated macro.

## Open

- Routing, GDS and the whole `signoff run` of revision A, and everything of
  revision B. The stage scripts for scan stitching, the clock tree, routing
  and streaming exist (`make stitch cts route finish`, outside CI). Their
  trial on the netlist of run a02 left hold at -40.8 ps, port registers 51 ps
  from the mean clock arrival (limit 30 ps) and detailed routing stopped at
  33.5 GB of memory (run a03). The chain order file is written by the stitch
  stage and is committed only once the netlist is frozen.
- Cell count: the design has 94,008 cells after synthesis against the
  planned 50,000, with `SKID_DEPTH` at 3 because depth 2 gives only 5.33
  records per cycle (run a01), and 99,394 after placement, close to the
  ceiling of 100,000. The planned size is to be corrected.
- Placed timing relies on one `repair_timing` pass at placement (-335.4 ps
  before it). The grant now drives the hold choice of every lane's H and
  skid registers, which is the worst path (run a04).
- After a spill of every bin, one bin can stay in spill state under
  continued traffic and the router then runs at 7.51 records per cycle
  rather than 8 (bench `multispill`, threshold 7.5).
- The power grid pitches are not yet derived from the 3% drop budget, and no
  drop has been computed.
- Coverage is not yet in CI. It joins at RTL freeze.
- 2 mutants survive the bench, both in the refill reader. One changes only a register that is never read afterwards. The other changes `issue_cancel`, which the unmutated design never takes, and moves a read address by up to two cycles, which the specification does not constrain. Removing `issue_cancel` would remove it.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs `signoff run
--only lock,design,bench,mutants`, synthesis, the scan swap, floorplan,
power grid and placement, `signoff run --early` on the placed database and
the floorplan check with its self-test (about 30 minutes on 8 threads).
`make model` runs the Murphi models with Rumur.

The project needs the installed `signoff` command (the sign-off of this
block, configured in `signoff/`), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, KLayout and, for
`make model`, Debian's `rumur`.

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/`, `sim/`, `tests/cases/` | testbench, SRAM simulation model, test inputs |
| `model/` | Murphi models of the spill protocol |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | synthesis settings and the stage scripts |
| `scripts/` | checks of the project's own |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
