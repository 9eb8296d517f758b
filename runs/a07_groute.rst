==============================================
Run a07: global route with setup repair only
==============================================

1. Cause
========

In run a06 the global route stage repaired hold on placement parasitics
with 14,894 buffers, and setup then read -558.3 ps on the new route, worst
on the SRAM write data. Repairing hold on global route parasitics instead
ran the router again for every buffer and did not finish.

2. Fix
======

``groute.tcl`` now repairs setup only, routing every net again after each
repair. Hold is left to the ECO stage, which reads the parasitics of the
routed layout. The run started from the clock tree database of run a06 at
commit 40ac5ae.

3. Result
=========

The table compares the two runs after the stage's repair, on global route
parasitics. Hold is the worst of SS and FF.

==========================  ============  ============
Figure                      a06           a07
==========================  ============  ============
Setup WNS at SS             -558.3 ps     -51.1 ps
Setup TNS                   -141.6 ns     -3.0 ns
Hold WNS                    -56.1 ps      -150.8 ps
Hold TNS                    -5.4 ns       -29.0 ns
Instances                   144,484       129,590
Overflow                    none          none
==========================  ============  ============

The worst setup path now ends on an address pin of the refill staging SRAM
(-51.1 ps), followed by the lane H registers and the egress entries near
-20 ps. The worst hold paths are the scan hops into the refill reader's
``refill_word`` registers, which the clock tree of run a06 clocks about
200 ps after their chain neighbours::

    u_spill_rd.refill_word[67]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  818.55  667.74 -150.81 (VIOLATED)

Excerpts are in ``a07_reports.txt``.

4. Not run
==========

Detailed routing of this database, the ECO stage, fill, GDS and sign-off.
The database is kept in the build folder for the next detailed route.
