=================================================
Run a08: detailed route, GDS and sign-off
=================================================

1. Run
======

Run a08 routed the global route database of run a07 in detail, streamed
it to GDS and ran the whole ``signoff run`` on it. The detailed route ran
with ``make route`` at commit 51a059f on 12 threads, with a 40 GB swap file
beside the machine's 47 GB of memory. The route script then stopped in its
own summary, after writing the database, on a wire length that the
database returns as a pointer; that summary was removed from
``route.tcl``, which changes nothing before ``write_db``, and the stage's
input stamp was renewed without routing again.

The finish stage (fill, database, DEF, netlist, GDS, extraction) read the
routed database directly::

    FINISH_INPUT=build/icicle_hrr_a/8_route.odb openroad ... flow/scripts/finish.tcl

It wrote every view, and then stopped in its own timing summary (a
``get_property`` call without an object type), which is fixed. The ECO
stage did not run before the finish stage (section 4). The finish stage
also drew the routed picture in the README, at 800 pixels wide; the script
now draws 600.

2. Detailed route
=================

The router took 2 h 30 min of wall time (27 h 28 min of processor time)
and peaked at 47.8 GB, about 1 GB of it in swap. It ended with no
violation in 10 iterations:

=========  ==========  ==========  ==========
Iteration  Violations  Wall time   Memory
=========  ==========  ==========  ==========
pin access \-          5 min       1.3 GB
0          40,754      39 min      45.4 GB
1          10,658      51 min      47.8 GB
2          9,153       35 min      42.5 GB
3          569         17 min      41.5 GB
4          108         4 min       40.8 GB
5          22          1.4 min     40.8 GB
6 to 10    8, 8, 7, 2, 0  under 1 min each  40.8 GB
=========  ==========  ==========  ==========

Wire length is 1,323,912 um (M2 229,294, M3 366,297, M4 315,172, M5
162,975, M6 197,953, M7 52,218, nothing on M1, M8 or M9) with 1,453,199
vias. Compared with run a06, whose database had 14,894 more buffers, the
first iteration left 40,754 violations rather than 67,155 and took 39
minutes rather than 42.

3. Sign-off
===========

The whole ``signoff run`` read the streamed views on 8 threads. Its log is
summarized here, check by check:

===========  ======  =====================================================
Check        Result  Figures and items
===========  ======  =====================================================
lock         pass    2 of 2 locked files equal
size         pass    \-
structure    pass    24 listed constant outputs, 3 listed unread inputs
design       pass    14 of 14
bench        pass    16 of 16 items
coverage     pass    100% of lines and branches
equiv        pass    synthesized to routed netlist, with scan_en at 0
rtl          pass    24 of 69,582 compare points rest on 20,000 cycles
lvs          pass    metal and vias traced; the kit has no LVS deck
crossings    pass    6 of 6
mutants      pass    28 of 30 and 20 of 20 caught
gatesim      pass    24 of 24, synthesized and routed netlists
drc          pass    148 of 736 windows; 93,762 markers in 17 rules that
                     stock blocks break too are not judged
placement    pass    4 of 4
electrical   fail    slew over 320 ps at 1,904 pins at SS, 323 at TT, 212
                     at FF, in both modes; worst 548 ps
parasitics   pass    every loaded net extracted
corners      pass    11 of 11
slack        fail    setup -56.9 ps at SS (1,320 endpoints); hold -132.2
                     ps at SS, -115.8 at TT, -105.0 at FF (815, 1,436 and
                     2,314 endpoints), in both modes
power        pass    4 of 4
grid         pass    7 of 7
macros       pass    7 of 7
ir           pass    2 of 2, fed over the 45 M9 pin shapes of each rail
sdc          fail    the scan ports have input and output delays in the
                     functional mode and no budget in the configuration
routing      pass    no marker, open or short; 1,323,912 um, 1,453,199
                     vias
clocks       fail    clock pin slew 81.5 ps at TT at 9 of 21,801 pins
                     (limit 60); port registers within 40.4 ps of the
                     mean (passes); skew 155.9 ps, latency 588.3 ps
constrained  pass    19 of 19
exceptions   pass    3 of 3
goals        pass    8.0 and 1.0 records per cycle, latency 9 cycles
record       error   runs/signoff.csv has no row: the run was not
                     started with --record
levels       n/a     no hardened block
faults       n/a     no [[fault]] listed
===========  ======  =====================================================

The verdict is SIGNOFF FAIL: 24 checks pass, and slack, clocks,
electrical, sdc and record fail. The run took 2 h 25 min; the routing
check's strip-by-strip search and the exception audits of the two SS
sessions (about 40 minutes each) set its length. Figures from its
report: power 139.5 mW at TT on the workload (90.1 mW in the SRAMs, 18.6
mW in the clock), static drop 2.35% (16.4 mV), 122,076 placed cells with
18,025 um2, utilization 49.2% by sign-off's count (cells, taps and macros
over the core), setup slack at TT +70.0 ps and at FF +131.9 ps.

The routing check's strip reports list ``Lef58EolKeepOut`` markers, and the
check passed, which leaves out the false markers at the edges of its tiles.

The ``sdc`` items are answered by ``[[timing.port]]`` entries for the scan
ports in the functional mode, added to the configuration after this run
(half of the chain's clock period, as the SDC sets). With them, an early
run on the placed database passes all 21 sdc items; no whole run has read
them yet.

The project's own scripts ran on the same views with ``make -k
signoff-scripts``:

* ``check-final`` first failed on the scan chains (1,337 of 21,801 flops
  traced), because hold buffers now sit between some flops and the trace
  followed the first buffer on a flop's output, which can be functional. It
  now searches every buffer by breadth and passes: 16 chains of 1,250 and
  one of 1,801, utilization 44.00%, SLVT 11.23% of 122,076 cells. Fill was
  counted among the cells at first (6.38% of 1,229,209); it is now left
  out.
* ``check-clock`` fails: clk_core skew 216.9 ps at SS, 160.9 at TT and
  130.6 at FF (limits 80, 60, 45), insertion 633.7 ps at SS (limit 700);
  at FF the SRAM clocks of bins 0 and 7 lead by 10.3 and 12.5 ps (limit 15
  to 60). clk_ring passes (30.9 ps, 281.6 ps at SS).
* ``check-clock-selftest``, ``scan-sim`` (every chain on the routed
  netlist), ``scan-sim-selftest``, ``reset-sim``, ``reset-sim-selftest``
  and ``reset-sim-netlist`` (on the routed netlist) pass.

Report excerpts are in ``a08_reports.txt``. The worst setup path runs from
the core reset register through five BUFx3 levels into the enable of the
spill write gate: the register is clocked at 619 ps, behind eleven delay
buffers that balance the ungated registers to the gated ones, and the gate
at 419 ps. The worst hold paths are scan hops into the refill registers,
which are clocked 150 ps after their chain neighbours behind the refill
gate and a leaf that drives 16 flops through 88 ps.

4. ECO stage
============

``eco.tcl`` reads the routed database and the parasitics that
``extract.tcl`` takes from it in a session of its own, repairs timing, and
routes the changed nets again. It was run by hand on the routed database
of this run, while sign-off read the streamed views.

The first three tries stopped in the first setup move with RSZ-0074
("Failed to build tree from global routes", a net of 10 pins with a route
to one): with the global routes that ``global_route -start_incremental``
takes from the routed database, with every net routed globally first, and
with those routes cleared. The fourth ran with buffer removal left out of
the setup repair and got through. A fifth added ``repair_design`` for the
slew misses and stopped with the same error inside it, so the script does
not call it.

The fourth try's repair, on extracted parasitics at SS and FF:

==================  ===============  ===============
Figure              Before repair    After repair
==================  ===============  ===============
Setup WNS           -56.9 ps         -30.3 ps
Setup endpoints     1,299            36
Hold WNS            -132.2 ps        -35.6 ps
Hold TNS            -29,270 ps       -56 ps
Hold endpoints      2,797            not reported
==================  ===============  ===============

Setup took 409 resized cells and 39 pin swaps, hold 65 insertions
(RSZ-0032). Legalization moved 4,822 new or resized cells, at most 26.6 um,
and the script then removed the wires of 9,263 nets. Their detailed route
ran its first iteration in 31 minutes with 19 GB in swap (the sign-off run
was reading beside it) and left 16,194 violations. It was stopped there,
because its later iterations would not have ended in the session. Those
figures show that rerouting 9,263 nets costs about as much as a whole
route, so hold is better repaired before detailed routing, on parasitics
that match the routed ones. The setup figure after repair is the repair's
own estimate, with no parasitics on new nets.
