=========================================================
Run a42: threshold-voltage swaps on run a41's ECO route
=========================================================

Run a42 adds a stage between the ECO route and the finish stage
(``make eco-swap``, ``flow/scripts/eco_swap.tcl``, commit 6d8ec92, whose
comments were reworded after the run)
and runs it on run a41's ECO route (``8_eco.odb``), then the finish stage.
The views and the sign-off did not run on it (section 4).

1. Why a swap stage
===================

Run a41's ECO repair read setup +10.2 ps and hold +4.0 ps with its new
nets estimated, and the finished layout read -12.9 ps and -6.9 ps. A
session on run a40's route and one on run a41's finished layout, each
reporting the worst setup path with its clock path expanded, show where
the 8.4 ps of that path went: its endpoint read -4.5 ps on run a40's
route, and the ECO stage's clock trim put two delay buffers
(``clk_trim29681`` and ``clk_trim29692``) above the launching register
``u_spill_wr.intake_bin[1]``, whose clock then arrived at 454.8 ps. A
second ECO round of the same kind would route the whole database again
(3 h 05 min in run a41, the whole machine) with the same uncertainty on
its new nets.

ASAP7 draws the three threshold-voltage flavors of a cell (LVT ``_L``,
RVT ``_R``, SLVT ``_SL``) with the same outline, pins and obstructions,
but for the implant layer; the stage checks each pair of masters for
that before a swap. A swap therefore changes no wire, and the extraction
of the routed layout stays true: the stage's timing is the final
layout's. SLVT is the fastest flavor and RVT the slowest.

2. The stage
============

The stage extracts ``8_eco.odb`` in a session of its own (74 s), loads it
at SS, TT and FF with that extraction and the functional SDC, and sums
every endpoint's miss against a target of +2.0 ps for setup and hold.
For each endpoint under its target, worst first, each cell on its worst
path, from the launching register to the capturing one, is given the
faster flavors for a setup path (SLVT, then LVT) and the slower ones for
a hold path (RVT, then LVT); a swap stays only if the sum falls. The
clock trees' 6,165 cells (buffers, delay and trim buffers, inverters and
clock gates on 4,381 clock nets, found from the clock ports down) and
the SRAMs keep their flavor, since a clock cell's flavor moves every
register under it. The stage fails if the drawing check accepts an
inverter and its double-strength version as alike or refuses two flavors
of one cell, if the sum cannot be formed (more endpoints under a target
than the search returns), or if the slew, capacitance or fanout
violations rise.

=====================================  ==================  ==================
Figure (``reports/8_eco_swap.rpt``)    Before              After
=====================================  ==================  ==================
setup at SS, TT, FF                    -12.9, +160.2,      +2.2, +160.2,
                                       +205.7 ps           +205.7 ps
hold at SS, TT, FF                     -5.4, -0.7,         +2.3, +4.6,
                                       -6.9 ps             +2.0 ps
sum of misses against the targets      174.2 ps            0
slew, capacitance, fanout violations   0                   0
=====================================  ==================  ==================

It kept 34 swaps in one round (490 s, 4.7 GB): 16 flops from LVT to RVT
and 3 from LVT to SLVT, 15 data cells (11 to SLVT, 3 OAI21x1 from SLVT to
RVT ahead of the spill writer's staging SRAM, 1 BUFx3 to RVT). The setup
paths from ``u_spill_wr.intake_bin[1]`` took SLVT on the register and
the buffers after it; the scan hop from ``u_cfg_cdc.cfg_base[218]`` to
ingress lane 5's ``skid_valid[0]`` took RVT on both registers; the
staging SRAM's write data paths took RVT on their registers and OAI21
gates.

3. Finish stage
===============

``make finish`` filled, streamed and extracted the swapped database
(291 s). Its own two-corner timing session (``reports/9_final_summary.rpt``)
reads setup +2.2 ps at SS and +205.7 ps at FF, hold +2.3 ps at SS and
+2.0 ps at FF, and no negative slack anywhere (total 0 for setup and
hold), the stage's own figures.

4. Not run
==========

The hand-off views, ``make check-clock`` and the whole sign-off did not
run on this layout: the round ended before them, and its build folder was
gone when the next round began, so the layout was rebuilt from synthesis
as run a43 (record ``runs/a43_rebuild.rst``). The figures above are the
swap stage's and the finish stage's own timing sessions, not sign-off's;
the swap stage's "before" figures equal sign-off's slack check on run
a41's finished layout (setup -12.9 ps at SS, hold -5.4, -0.7 and -6.9 ps
at SS, TT and FF).
