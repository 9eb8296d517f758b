=================================================
Run a06: revision A from placement to GDS
=================================================

1. Run
======

Run a06 took revision A from the committed sources through the stages with
``make``: synthesis to placement (bit for bit the databases of run a04),
scan stitching, the clock tree and global route with repair at commit
7c0feff, then detailed route on 12 threads at commit 80f234b, whose only
change was the router's layer options (DRT-0509). Detailed routing was
stopped in its second iteration, so the run has no routed database, GDS or
sign-off.

2. Clock tree
=============

The tree was balanced by gate and by leaf as in run a05, with one target
for both leaf passes (2,299 delay buffers) and SRAM taps 50 ps ahead of the
target. Hold repair then took 9,014 buffers, against 15,257 in run a05::

    slow  clk_core  latency min  577.4 mean  645.7 max  765.0 ps, 5904 port registers within  39.9 ps
    fast  clk_core  latency min  324.6 mean  350.9 max  412.5 ps, 5904 port registers within  34.6 ps
    slow  setup wns   -89.0 ps, hold wns  -120.5 ps
    fast  setup wns    80.5 ps, hold wns   -81.0 ps

The setup misses are ``egr_ready`` paths into the egress entries. The input
arrives 420 ps after the mean clock, and the 5% derates on a 646 ps clock
cost another 64 ps, because the port's reference arrival is taken late and
the capturing register's early.

3. Global route
===============

Global routing used 26% of the tracks on M2 to M7 without overflow. The
first attempt repaired hold on global route parasitics, and the repair had
not finished its first pass after 30 minutes, since every hold buffer ran
the router again. The second repaired hold on placement parasitics but
routed the new nets incrementally, which had not ended after 30 minutes.
The stage now routes every net again after each repair (under three
minutes).

The table gives the stage's own summary, at SS and FF on global route
parasitics.

==============  =========  =========  ===========  ==========
Point           Setup WNS  Hold WNS   Setup TNS    Hold TNS
==============  =========  =========  ===========  ==========
Before repair   -175.0 ps  -130.4 ps  -148.8 ns    -27.4 ns
After repair    -558.3 ps  -56.1 ps   -141.6 ns    -5.4 ns
==============  =========  =========  ===========  ==========

Setup repair alone reached -39.8 ps (676 endpoints). Hold repair on
placement parasitics then added 14,894 buffers and reported -0.96 ps, but
on the new route the SRAM write data inputs read up to 558 ps late. Bit 2
of the write data is the worst in every bin. That suggests hold buffer
chains in front of the SRAM pins rather than the logic, but the paths were
not traced before detailed routing. Hold at the SRAM pins should come from
the SRAM clock lead and from repair on routed parasitics, not from
placement estimates. The database went on to detailed routing
unchanged, so that the full pass could finish. Excerpts are in
``a06_reports.txt``.

4. Detailed route and GDS
=========================

The first iteration took 42 minutes and left 67,155 violations, most of
them end-of-line keep-outs, shorts and spacing on M2 to M4. Memory rose to
a peak of 46.3 GB, close to the machine's 47 GB, and a 16 GB swap file was
added outside the project to keep the run alive. The second iteration then
needed 8 minutes for each tenth, so the route would not have ended within
the working session, and it was stopped at 10% of that iteration::

    [INFO DRT-0199]   Number of violations = 67155.
    [INFO DRT-0267] cpu time = 07:55:01, elapsed time = 00:42:05, memory = 43587.91 (MB), peak = 46285.50 (MB)

The database had the setup miss above in any case. Global routing was
changed to repair setup only, and leaves hold to the ECO stage on routed
parasitics (run a07). A router thread count below 12 should be weighed
against memory before the next detailed route.

5. Sign-off
===========

Not run on this database. The checks that need only the sources or a
netlist were run earlier: ``make bench`` (bench, coverage 100%, mutants)
passes, and on the clock tree database of run a05 equivalence, crossings
and the gate-level runs pass (the last after the testbench stopped judging
outputs before their reset had acted).

6. Not run or not met
=====================

Detailed routing, fill, the GDS, extraction, the ECO stage, the whole
``signoff run``, the clock check and the scan shift simulation on the final
netlist, and the static IR drop.
