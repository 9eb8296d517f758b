===========================================================
Run a16: second ECO round with the other wires held, trials
===========================================================

Run a16 ran the second ECO round (``make eco2-repair``, ``make eco2``)
on run a15's routed database (``8_eco.odb``, one marker); no sign-off
ran on it (section 3). The round repairs timing on the parasitics of that
route and routes only the nets that the repair changed, with every other
wire held as it is (``flow/scripts/eco2.tcl``, ``eco2_route.tcl``,
``def_routes.py``, ``eco2_merge.tcl``). Trials t12 to t15 tried the
stage before it. Report excerpts are in ``runs/a16_reports.txt``.

1. Why a second round
=====================

Run a15's whole route of the first round's repair took 3 h 59 min and
left one short; its sign-off missed setup by 51.3 ps on the core reset's
fan-out, hold by 8.9 ps at FF, slew at 22 pins at SS and 111 at FF,
clock pin slew at TT on one leaf net, and the project's clock check
missed skew at FF (53.0 ps against 45) and bin 0's SRAM lead at FF (13.1
ps against 15). A whole route again would not leave time for a sign-off
in the same session, and earlier routes of changed nets alone worked on
the whole die (runs a10 and a12, trial t11).

2. Route with the other wires held
==================================

``eco2_route.tcl`` reads the repaired DEF into a scratch database. Every
net that keeps its wires becomes a special net there, its wire segments
and vias special wires, and the router's patches, which the database's
wire path iterator skips, are added from the DEF by ``def_routes.py``.
The router then sees them as fixed shapes and routes only the rest:
global route with the held wires as blockages, then detailed route.
``def_routes.py`` splices the routed nets' entries into the repaired DEF,
and ``eco2_merge.tcl`` reads that into a database, which the finish
stage streams when ``ECO2=1`` is given.

Trials on run a15's database, with 8 to 12 threads:

============  =====================================  ===============================
Trial         Nets routed                            Markers after each pass
============  =====================================  ===============================
t13a          the short's two nets                   14, 19, 9, 8, 8, 2, 2, ... 2;
                                                     stopped in pass 11
t13b          the same, and every net with a shape   3,677, 2,769, 2,449, 2,192;
              on M1 to M4 within 2 um of the         stopped in pass 4
              marker: 417 nets
t12           a repair with slew repair at a 10%     15,079, 5,041, 3,999, 2,453,
              margin and every setup move: 2,641     1,872, 1,540, 1,384, 1,270,
              nets, and 2,036 held nets with a V1    1,201, 1,113; stopped in pass 10
              via over a changed cell (4,677)
t14           a repair with slew repair at no        4,441, 1,387, 1,203, 763, 615,
              margin, setup by sizing and swaps      544, 488, 474, 452, 444, 437,
              only, one hold buffer at the short     403, 401, 392, 386; stopped in
              removed and a 0.5 um window round it:  pass 15
              550 nets, and 452 neighbours (1,002)
t15           as t14, with the region within 20 um   6,923, 1,858, 1,413, 582, 331,
              of the short left as it is (section    181, 105, 79, 74, 74, 74, 43,
              3) and no buffer removed there: 1,078  43, 42, 42, 42; stopped in
              nets, and 643 neighbours (1,721)       pass 16
============  =====================================  ===============================

Holding every other net took seconds (128,414 nets, 2,882,577 shapes in
trial t12), and the router's pin access about five minutes. In trial t13a
the two nets routed in seconds but kept two markers against the hold
buffers' pins; in t13b the 417 nets, many of them AXI4 read data inputs
that run from the die's edge through the window, could not all find room
there. In trial t12 pass 0 took 9 min 43 s on 12 threads and 38.5 GB,
later passes about 2 minutes; after pass 7, 1,093 of 1,270 markers lay in
two places, the AXI4 read data pins at the south edge (x 60 to 100 um, y
0 to 20 um) and the crossbar's middle (x 120 to 160 um, y 80 to 100 um),
on crossbar select nets that the slew repair had split with new buffers
and on their held neighbours rerouted for their V1 vias over changed
cells.

In trial t14, 443 of the 474 markers after pass 7 lay at the AXI4 read
data pins (x 72.4 to 94.2 um, y 2.1 to 12.5 um), on the AXI4 inputs and
hold chain nets there: its hold repair (4 ps margin) had put eleven new
hold buffers into that region, one of them where the removed buffer had
stood, and the AXI4 inputs they load were routed again from the die's
edge through the pile. The crossbar's middle had cleared to 18 markers.
Run a16 therefore leaves that region as it is (section 3).

Trial t15 did so, and kept every cell and net within 20 um of the short
as it was; none of its markers lay there. Its clock step removed the
buffers above the SRAMs of bins 0, 4 and 7, whose leads it read under 20
ps at FF, and its hold repair then put about 250 hold buffers round x 150
um, y 150 um, on the record registers of bins 4 and 5 (425 hold buffers
in all, against 138 in trial t14). After its tenth pass 39 of its 74
markers lay there; after its fifteenth, 42 markers were spread over that
place (13), the crossbar's middle (9), x 30, y 130 um (8) and the
die's east edge (4).

3. Run a16
==========

Run a16 ran ``make eco2-repair`` and ``make eco2`` with the scripts of
its commit. The repair read run a15's route, extracted again in a
session of its own (``8_eco.spef``), at SS, TT and FF:

- Within 20 um of run a15's one marker (x 60.0 to 100.1 um, y 0 to 27.8
  um), 5,753 nets and 4,513 cells were marked dont_touch, and a placement
  blockage kept new and moved cells out while they were legalized.
- Clock pin slew: 7 register clock pins read over 55 ps at the worst
  corner, on two leaf nets of bin 0's egress entries. The leaf buffer of
  one, 50.5 um from its six loads, was moved 25.3 um towards them; the
  other was swapped from BUFx16f to BUFx24.
- Skew and SRAM lead at FF: the registers' median arrival read 327.8 ps
  and the latest 360.9 ps, refill words under three leaves of the refill
  gate's subtree. One delay buffer of the first round's clock balance was
  removed above each of those leaves (11.4 to 16.3 ps at FF each), and
  ``sram_clock17807`` (16.5 ps at FF), a BUFx4 above bin 0's SRAM, whose
  lead read 10.5 ps at FF.
- Slew: 5 nets over Liberty's limit with no margin; 3 buffers inserted.
- Setup by sizing, threshold voltage and pin swaps: 989 endpoints within
  the 10 ps margin; the worst slack went from -51.3 to -17.8 ps on
  extracted parasitics for unchanged nets and estimates for the rest.
- Hold with a 4 ps margin: 128 hold buffers; the worst hold slack read
  +0.1 ps, and the repair reported endpoints left within the margin
  (RSZ-0064).

210 cells were new or resized and 211 new, resized or moved after
legalization, and 531 nets changed. The route held 131,106 nets
(2,969,810 shapes) and routed 926: the 531 and 395 held nets with a V1
via within 0.1 um of a changed cell.

The route's markers after each pass (pass 0 took about 8 minutes on 12
threads and 27 GB, later passes 1 to 4 minutes; 2,766 s in all):

::

    3351 729 580 213 109 55 47 45 39 38 38 25 25 20 20 20 18 28 27 27
    27 27 27 27 33 31 31 25 25 25

After the tenth pass (report ``8_eco2_drc.rpt-10.rpt``) the 38 markers
lay in the crossbar's middle (x 110 to 150 um, y 80 to 110 um, 25
markers), at x 30, y 130 um (5), at the die's east edge (4) and singly
elsewhere, one of them within the kept-out region (x 72.7 um, y 3.2 um): a
metal spacing between the VSS rail and ``net9914``, a net routed again
for a V1 via next to a changed cell. The route ended after its thirtieth
pass with 25 markers (12 end-of-line keep-outs, 8 shorts, 4 metal
spacings, one end-of-line spacing): 8 at x 30, y 130 um, 5 at x 60, y 50
to 70 um, 4 at the die's east edge (x 300, y 40 um), 4 at the south edge
(x 240, y 0 um) and 4 in the crossbar's middle. ``def_routes.py`` spliced
the 926 routed nets into the repaired DEF and ``eco2_merge.tcl`` read it
back (137,335 cells, 132,035 signal nets, none of two or more pins
without a wire) as ``8_eco2.odb``.

Since the route leaves markers, the finish stage keeps reading the first
round's database by default, and ``ECO2=1`` selects the second round's.
No sign-off ran on run a16. Its timing after the route was read by the
finish stage's own extraction and report (``finish.tcl`` with
``FINISH_INPUT`` set to ``8_eco2.odb``, in a scratch build folder), and
its clock by ``scripts/check_clock.tcl`` on that folder's final views:

======================================  ==================  ==================
Figure                                  run a15 (own        run a16 (own
                                        extraction)         extraction)
======================================  ==================  ==================
Setup WNS at SS                         -51.3 ps            -77.5 ps
Setup TNS                               -2,220 ps           -3,751 ps
Hold WNS, slow / fast                   -6.3 / -8.9 ps      +3.9 / +0.6 ps
Register skew SS / TT / FF              68.9 / 58.1 / 53.0  86.8 / 63.3 / 51.9
Bin 0 SRAM lead at FF                   13.1 ps             29.9 ps
======================================  ==================  ==================

Hold is met at both corners and every SRAM lead now lies within its
limits at FF (bins 4 and 7 at 17.0 and 18.7 ps), but setup and skew are
worse than before the round. The worst setup path is still the core
reset's fan-out to ``g_bin[1].u_egress.taken``, now -77.5 ps: its
re-sized buffers' nets were routed again round the held wires, and
``wire14886`` alone went from 98.1 to 140.6 ps. The latest register at
SS now arrives at 559.2 ps (541.3 in run a15), which was not traced; the
moved leaf buffer of bin 0's egress entry, whose input net from a BUFx2
grew by the 25 um that it moved, is the first place to read. The finish
stage also warned that the database read from the DEF had no global
connection rules (ODB-0378), so the scratch copy's fillers had no supply
pins connected; ``eco2_merge.tcl`` now sets the floorplan stage's rules
again, and was run once on trial t13a's files after that change.

4. Checks of the stage
======================

Two checks of the new stage were seen to fail on bad inputs, on trial
t13a's files: ``def_routes.py splice`` with a net list that names a net
absent from the routed DEF stopped with "1 listed nets missing" (exit
1), and ``eco2_merge.tcl`` on a spliced DEF from which the wires of
``net29957`` had been taken stopped with "1 nets have no wire, such as
net29957" (exit 1).

5. What is open
===============

- The route of the second round converges only where its nets have room:
  with the other wires held it cannot move them out of the way, and its
  last markers sit in the crowded crossbar and at hold buffer piles.
- The hold buffer pile at the AXI4 read data pins, and the short in it,
  stay; fewer cells there (delay cells in place of the seven-buffer
  chains) and a new whole route are the remedy.
- The hold repair can pile hold buffers after a clock change: trial t15
  removed the buffers above the SRAMs of bins 0, 4 and 7 after loading
  the parasitics and got about 250 hold buffers round bins 4 and 5's
  record registers; trial t14 removed the same buffers before loading
  them and got 138 hold buffers in all. The cause has not been traced.
  Clock changes of this kind sit better before a whole route than after
  it.
