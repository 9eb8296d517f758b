==================================================================
Run a41: ECO stage and whole-database ECO route on run a40's route
==================================================================

Run a41 runs the ECO stage on run a40's detailed route (``make
eco-repair``, scripts of commit d8edecc, which are run a39's for this
stage) and then the ECO route of the whole database (``make eco``,
scripts of commit 6fe0417, 8 threads). Run b05 built revision B's scan
stitching and clock tree beside the repair (``make REVISION=icicle_hrr_b
cts``, 8 threads).

1. ECO repair
=============

The repair read run a40's route and its extraction (59 s) and repeated
run a39's figures on run a37's route, so the two detailed routes time the
same before the ECO:

=============================================  ======================  ==========
Figure                                         Run a39 (on run a37)    Run a41
=============================================  ======================  ==========
markers of the detailed route                  0                       0
setup and hold before repair (extraction)      -13.5 ps, -13.6 ps      the same
clock trim                                     23 leaves early, 2      the same
                                               late; 26 delay buffers
                                               added, 2 removed
slew driver sized                              BUFx2 to BUFx3, worst   the same
                                               load 300.0 ps
setup and hold after repair (new nets          +10.2 ps, +4.0 ps       the same
estimated)
new or resized cells, nets to route            108, 235                108, 235
stage time, peak memory                        \-                      638 s, 6.9 GB
=============================================  ======================  ==========

2. ECO route
============

The first route (scripts of commit d8edecc) stopped after 20 min, at 20%
of its first pass, with DRT-1231 on the scan enable pin of
``u_spill_wr.axi_wdata[15]``, a net that the repair had not changed:
the same pin as run a37's trial (``runs/a37_layout.rst``, section 8).
Its Tcl error carried only the message code, while the pin stood in the
log alone, so the stage failed instead of running again. Commit 6fe0417
reads the pin from the log, and takes the wires off every net with a
wire end on one of its own pins at a router worker edge (run a10's cause
of DRT-1231; 557 nets here). Its route, with that scan enable net
released too, went past the point:

==========================================  =================================
Figure                                      Run a41, second route
==========================================  =================================
nets without a wire before the route        792: 235 of the repair, 557 with
                                            a wire end on their own pin at a
                                            worker edge, and the released
                                            scan enable net (one of the 557)
global route of those nets                  5,825 um, no overflow
violations by pass                          8,138; 5,330; 5,204; 49; 10; 10;
                                            0 (passes 0 to 6)
pass times                                  56, 49, 30 and 29 min, then
                                            under 3 min each
markers at the end, nets without a wire     0, 0
wire length, vias                           1,342,129 um, 1,453,544
                                            (run a40's route: 1,341,578 um,
                                            1,451,156)
stage time, peak memory                     11,081 s (3 h 05 min), 48.9 GB
                                            with the 16 GB swap file
==========================================  =================================

The route needs the whole machine: in its first three passes the router
held 44 to 47 GB, and nothing else ran beside it.

3. Finish stage and own checks
==============================

``make finish`` filled, streamed and extracted the ECO route's database in
256 s. Its own two-corner timing session (``reports/9_final_*``) reads:

==========================  =======================================================
Figure                      Run a41, final database
==========================  =======================================================
setup, SS                   -12.9 ps, 81.3 ps in all:
                            ``u_spill_wr.intake_bin[1]`` to bin 7's
                            ``bin_release_pos[5]``, launched at 454.8 ps of clock
                            insertion and captured at 367.6 ps
hold, SS                    -5.4 ps: ``u_cfg_cdc.cfg_base[218]`` to ingress lane
                            5's ``skid_valid[0]``
hold, FF                    -6.9 ps: ``u_spill_wr.intake_partner[104]`` to the
                            spill writer's staging SRAM; 16.0 ps in all
setup, FF                   +205.7 ps
==========================  =======================================================

The ECO repair's estimate (setup +10.2 ps, hold +4.0 ps) did not hold on
the routed nets: setup lost 23.1 ps and hold about 11 ps. The flow's
two-corner sessions misjudge the fast corner's clock (run a25), so the
hold figures at FF are the flow's, not sign-off's.

``make check-clock`` (``scripts/check_clock.tcl`` on the final
extraction) passes at every corner:

======  ======================  =======================  ================
Corner  clk_core skew (limit)   clk_core insertion       clk_ring skew
                                (limit)                  (limit)
======  ======================  =======================  ================
SS      73.2 ps (80)            430.6 ps (700)           28.0 ps (60)
TT      42.0 ps (60)            331.6 ps (500)           20.2 ps (45)
FF      34.4 ps (45)            278.9 ps (400)           17.8 ps (35)
======  ======================  =======================  ================

Against run a37's route before the ECO (64.9, 47.0 and 47.2 ps), the
subtree trim took FF and TT under their limits and SS up by 8.3 ps.
Every SRAM's clock leads its registers within the plan's window at SS
(40.9 to 84.8 ps) and FF (24.6 to 45.6 ps).

4. Sign-off checks
==================

``signoff run signoff/icicle_hrr_a.toml --only timing`` (6 jobs) and
``--only routing,lvs`` (8 jobs), each with an --out of its own, read the
finished layout beside each other. They are partial runs, not a
sign-off.

=============  ===========================================================
Check          Result (run a41)
=============  ===========================================================
slack          open: setup -12.9 ps at SS in func, 20 of 46,932
               endpoints, 81.3 ps in all; hold -5.4 ps at SS (2
               endpoints), -0.7 ps at TT (1), -6.9 ps at FF (9, 16.0 ps
               in all), in the func and shift modes alike; 29 of 36
               items pass
electrical     fails only on its pending slew row, under which nothing
               fails (removed since): no pin is over the slew limit
parasitics     passes (3 of 3)
corners        passes (11 of 11)
routing        fails only on its two pending rows, under which nothing
               fails (removed since); 1,342,100 um of wire; its tile
               runs' reports list 10 to 88 markers a tile (M2 to M5 end
               of line, spacing and width) on 91 nets that neither the
               repair nor the worker-edge tear-up had touched, and its
               rule and short items pass; how the check weighs those
               tile markers was not read
lvs            fails only on its pending row (removed since); the GDS's
               metal and vias traced to the cells' pins
clocks, sdc,   not reported: the timing audit of the func mode at SS
constrained,   took 32 min on one core, the shift mode's had just
exceptions     started, and the run was stopped when the work landed
=============  ===========================================================

The worst setup path launches at 454.8 ps of clock insertion and captures
at 367.6 ps (the flow's final report): the spill writer's intake register
sits on a late leaf and bin 7's release position on an early one. The
next ECO round repairs on this extraction, so that its estimate starts
from routed parasitics.

5. Revision B (run b05)
=======================

Run b05 built revision B's scan stitching, clock tree (716 s) and global
route stage (877 s) from run b04's placement with the scripts of commit
d8edecc. Its figures match run b03's: tree stage setup +11.3 ps and hold
+7.9 ps, global route setup -47.8 ps before repair and -3.0 ps after (one
endpoint), hold +2.1 ps, no slew or antenna violation, 121,094
instances. Its detailed route has not run.

6. Not run
==========

- DRC, power, IR drop, the netlist checks (size, equivalence, RTL
  match, structure, crossings, gate-level runs) and the rest of a whole
  ``make signoff`` have not run on this layout: a whole run takes about
  2 h 46 min with 12 jobs, and the ECO route took the session's machine
  time.
- No second ECO round on the routed database has run, so setup and hold
  stay open.
- Whether the worker-edge tear-up alone avoids DRT-1231 is not known:
  the released scan enable net was taken off in the same run.
- Revision B's detailed route has not run; it needs the whole machine.
