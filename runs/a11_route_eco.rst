=================================================
Run a11: detailed route of run a10's tree, ECO
=================================================

Run a11 routed in detail the global route that run a10 left in the build
folder (clock tree and global route of commit 123d4b4), then ran the ECO
stage on it with the changes that this record gives reasons for.

1. Detailed route
=================

``make route`` with 12 threads, from run a10's ``7_groute.odb``:

- 12,104 s (3 h 22 min; run a09: 2 h 23 min), peak 47.8 GB with the
  swap file, 30 passes. The markers went 57,546, 14,107, 12,877, 1,619,
  809, and then fell slowly through 97, 26 and 9 to none in the 30th pass
  (run a09 reached none in its 19th).
- 1,357,143 um of wire and 1,525,429 vias. No DRC marker is left.

The ECO stage read the routed layout's parasitics (``extract.tcl``). On
them, before any repair, setup at SS ends at -88.5 ps on lane 6's
hash-stage record registers and bin 0's second egress entry, and hold at
FF at -94.8 ps on three refill scan inputs, as global route had shown
(-96.2 and -98.7 ps). The clk_core registers spread from 468.0 to 617.4 ps
at SS (149.4 ps) and from 306.9 to 425.9 ps at FF on the scaled early
arrivals (119.0 ps), against 40.8 ps on the tree stage's placement
estimate (run a10, trial t7).

2. Why the refill registers arrive late
=======================================

The refill gate's subtree was traced on run a10's global route database
(``7_groute.odb``), with the tree stage's placement estimate and then
with global route parasitics, at SS:

- The gate stands at (119.4, 53.3 um), between the staging SRAM and bin
  0's SRAM. The tree builder's first buffer of its subtree stands 50 um
  south of it at the die's south edge (114.6, 3.9 um), and its two
  second-level buffers beside it (114.6, 4.5 and 98.2, 4.7 um).
- One second-level buffer drives six loads spread over 75 x 56 um, from
  (79.4, 43.3 um) west of the staging SRAM to (154.1, 30.1 um) east of
  bin 0's. Its slowest wire reads 32.0 ps on the placement estimate and
  112.8 ps on global route parasitics, where it runs to the delay chain of
  the leaf at (79.4, 43.3 um).

``scripts/trace_clock_subtree.tcl`` prints these figures::

    placement estimate
        clknet_1_1__leaf_u_spill_rd.refill_clk driver clkbuf_1_1__f_u_spill_rd.refill_clk at 114.6, 4.5 um,
          6 loads over 79.3-153.9 x 4.4-60.1 um, slowest wire 32.0 ps to clk_delay17790
    global route parasitics
        clknet_1_1__leaf_u_spill_rd.refill_clk driver clkbuf_1_1__f_u_spill_rd.refill_clk at 114.6, 4.5 um,
          6 loads over 79.3-153.9 x 4.4-60.1 um, slowest wire 112.8 ps to clk_delay17448

The tree builder groups the subtree's leaves around both SRAMs into
clusters whose centres fall on the macros, and the legalizer moves those
buffers to the free rows below them. The placement estimate, which the
tree's balancing reads, does not see how far the wires run round the
macros, so the registers of that subtree arrive late once routed. A tree
stage that places the first levels of such a subtree itself, near the
gate, with one buffer for each side of the macros, is the next change to
the tree; it has not been built.

3. ECO stage
============

The stage of commit 123d4b4 was changed in three places before it ran.

3.1 Router stops with DRT-1231
------------------------------

The three pins on which run a10's ECO routes stopped were traced on run
a09's repaired database (``8_eco_placed.odb``):

==============================================  =====================  ==============================
Pin                                             Worker edge (x, um)    Wire end on the pin
==============================================  =====================  ==============================
``u_spill_rd.response_data[86]`` SI              87.780                 M2 segment 87.780 to 88.173
``g_lane[7].u_ingress.a_record[17]`` SE          123.690                M2 segment 123.690 to 124.065
``g_lane[5].u_ingress.a_record[110]`` SE         103.740                M2 segment 103.365 to 103.740
==============================================  =====================  ==============================

The router works in tiles of 7 x 7 global route cells (3.99 um), counted
from the cell grid's origin. In each case the net's wire was broken
exactly at a tile edge (x a multiple of 3.99 um), the piece on one side
ended on the pin's own M2 shape, and the pin's access point lay in the
tile on the other side. Each of these pins kept its preferred access
point after a new ``pin_access`` run on the repaired database, so the
stop is not a changed access point (9,840 other pins did change theirs).

``eco_route.tcl`` therefore removes, before the route, the wires of
every net that has a wire end on one of its own pins at a tile edge of
the router's first three passes (offsets 0, -2 and -5 cells). On run
a09's repaired database that is 292 nets, among them all three above;
with offset 0 alone it is 37 nets. The count of pins that merely cross a
tile edge with their access point on the other side was 31,847, which is
why the narrower rule was taken. The Makefile's restart on DRT-1231 stays
as a second line.

3.2 GRT-0703 in the clock balance
---------------------------------

The first ECO run on this route stopped in ``eco_clock.tcl`` with
GRT-0703 ("No segment was found in the routing that connects to the pin
position"), when it removed a delay buffer ahead of a late clock gate
while the incremental global route was running: removing a buffer
deletes its output net. Run a09's ECO had removed two such buffers
without it. The buffers are now removed before the incremental global
route starts, and each gate that lost buffers has its clock pin taken off
its net and put back once it has started, so that its net gets a new
global route.

3.3 Slew repair
---------------

``repair_design`` now runs on the extracted parasitics, with 10% slew and
capacitance margins. It had stopped with RSZ-0074 in run a08 while the
resizer read global route parasitics; on the SPEF it ran: 354 slew
misses, 46 cells resized, 367 buffers in 353 nets. A stop would be
written into the stage's report and the repair would go on.

3.4 Repair figures
------------------

``eco.tcl`` ran with 12 threads:

- Clock balance: 3 delay buffers came out of a late gate's chain, and
  2,094 of 2,112 leaf groups got 3,255 delay buffers. The registers then
  spread from 509.8 to 551.8 ps at SS (42.0 ps, from 149.4) and from
  325.1 to 391.2 ps at FF on the scaled early arrivals (66.1 ps, from
  119.0), on extracted parasitics for routed nets and placement estimates
  for new ones. The delay goes onto nearly every group because the
  refill registers set the latest arrival.
- Setup: 1,790 endpoints, 276 cells resized (244 flavor swaps), 3 buffers
  removed.
- Hold: 496 endpoints, 515 hold buffers.
- In all, 243 flavor swaps, 4,206 new or resized cells and 3,796 cells on
  new nets.

The incremental global route of the changed nets then ran on one thread,
dropping the non-default rule of new clock delay nets one at a time to
reduce congestion (GRT-0273), and had not ended when the work was landed
(section 4).

4. Route of the repaired nets
=============================

The incremental global route of run a11's repair had not ended after 90
minutes, inside FastRoute's maze routing of the changed nets on one
thread. The make process was stopped so that no route would follow it,
and the session left it running, so no repaired database of run a11 was
written within the session. The clock delay nets now get no non-default
rule (section 3.4), which has not run yet.

``eco_route.tcl`` with the tile edge tear-up was run instead on run a09's
repaired database (``8_eco_placed.odb`` of run a10's fifth attempt), with
12 threads, beside that global route:

- The tear-up removed the wires of 292 nets, as counted before.
- The first pass reached 90% after 33 min (46 GB, 10,694 markers) with no
  DRT-1231. Run a10's three routes of the same database had stopped with
  it between 30 and 40%, 60 and 70%, and 80 and 90% of that pass.
- The route was stopped there, when the work was landed, so it has not
  been seen to end, and no ECO database exists from it either.

5. What is open
===============

- No ECO database of this tree exists, so sign-off has not run on it.
- The refill subtree needs its first levels placed by the tree stage
  (section 2).
- The incremental global route of a repair of this size is too slow. The
  clock balance's 3,255 delay buffers are most of the repair, because
  every other group is delayed to the late refill registers.
