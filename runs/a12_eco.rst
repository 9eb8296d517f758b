=====================================================
Runs a12 and a13: ECO stage on run a11's route
=====================================================

Run a12 ran the ECO stage of commit 507353b (``make eco``) on run a11's
routed database and its extracted parasitics; its route of the changed
nets did not converge and was stopped. Run a13 ran the repair of the
changed stage (``make eco-repair``) on the same database. Tree trials t9
and t10 ran beside it. Report excerpts are in ``runs/a12_reports.txt``.

1. Why the clock balance changed
================================

Run a11's ECO delayed 2,094 of 2,112 leaf groups with 3,255 buffers, and
the incremental global route of them had not ended after 90 minutes. The
registers' clock arrivals on run a11's extracted layout were read at SS
and FF (``runs/a12_reports.txt``):

=========  ========  ========  ========  ========  ========  ========
Corner     Min       1st pct   Median    99th      99.5th    Max
=========  ========  ========  ========  ========  ========  ========
SS (ps)    468.0     485.5     501.7     526.8     528.1     617.4
FF (ps)    306.9     314.2     329.4     349.3     350.2     425.9
=========  ========  ========  ========  ========  ========  ========

The late end is one leaf of the refill gate's subtree. Its clock path at
SS, on the extracted layout:

- the subtree's second-level buffer at the die's south edge (113.7,
  4.3 um) drives its output at 407.0 ps;
- its wire to the first of two chain buffers at (79.2, 43.2 um), west of
  the staging SRAM, arrives at 517.6 ps (110.6 ps of wire);
- the two chain buffers add 78.3 ps and the leaf buffer 20.1 ps, so the
  registers clock at 617.4 ps.

So 99.5% of the registers lie within 60 ps, and the old balance delayed
nearly all of them to one late leaf. The tree stage put the two chain
buffers there to balance that leaf on the placement estimate, which read
its wire at 32.0 ps against 112.8 ps on global route parasitics (run
a11). ``scripts/clock_arrivals.tcl`` prints these figures.

``eco_clock.tcl`` now takes chain buffers out ahead of late leaves first,
then ahead of late gates, counting what the leaves saved. A net that loses
a buffer is joined to the next one, and the resizer then estimates it from
placement, which would read the long wire fast; the registers below a
shortened chain are therefore read from their arrival before the change
less the delay of the buffers taken out. The windows below the latest
group are 50 ps at SS and 32 ps at FF, against the clock check's skew
limits of 80 and 45 ps.

2. Repair, run a12
==================

``eco.tcl`` ran with 12 threads in 1,828 s (run a11's stage: the
incremental global route alone had not ended after 90 minutes):

- Clock: 9 chain buffers taken out of late chains, 34 of 2,112 leaf
  groups delayed by 56 buffers. The registers spread from 472.0 to
  530.2 ps at SS (58.2 ps, from 149.4) and from 309.0 to 363.8 ps at FF
  on the scaled early arrivals (54.8 ps, from 119.0), on extracted
  parasitics for unchanged nets, placement estimates for new ones and the
  correction above.
- Slew: 354 pins over the limit, 46 cells resized, 367 buffers in 353
  nets.
- Setup: 1,307 endpoints, 252 cells resized (211 flavor swaps), 9
  buffers removed; -88.5 to -79.1 ps.
- Hold: 237 endpoints, 249 buffers; -94.8 to +2.0 ps.
- In all, 210 flavor swaps, 748 new or resized cells, 1,477 cells on new
  nets and 1,395 nets to route again. The incremental global route took
  about 20 minutes on one thread.

The setup repair swaps flavors only, and the worst setup paths did not
move: they start at ``egr_ready[0]``, whose port wire takes 97 ps at
42.5 fF and 145 ps of slew, and pass seven cells to the egress entry
registers of bin 0, whose clock arrives 82 ps before that of the register
that the port's input delay refers to, with the derates counted.

3. Route, run a12
=================

``eco_route.tcl`` of commit 507353b removed the wires of 289 nets with a
wire end on their own pin at a router tile edge (the cure for DRT-1231
of run a10), kept every other wire, and routed with 12 threads. It met no
DRT-1231, but it worked on the whole die from its first pass, and did not
converge:

==========  ================  ==================
Pass        Run a12 markers   Run a11 (whole
            (ECO route)       route of 7_groute)
==========  ================  ==================
0           51,321            57,546
1           21,393            14,107
2           18,343            12,877
3           10,126            1,619
4           8,604             809
5           7,668             670
6           7,250             560
7           7,120             429
==========  ================  ==================

Shorts on M2 to M4 and end-of-line keep-outs were most of what was left.
Passes took 10 to 40 minutes, and at about 2% a pass the route would
have needed many more hours, so it was stopped in its ninth pass, about
3 hours after it started. No ECO database was written.

4. Repair, run a13
==================

Since a route of the changed nets costs at least a whole route here, the
stage was changed (commit de8e9fc):

- ``eco_route.tcl`` removes every signal wire and routes the whole
  repaired layout again from its guides, as ``route.tcl`` routes the
  global route: the routed database's guides for unchanged nets and the
  incremental global route's for changed ones. The tile edge tear-up and
  the Makefile's restart on DRT-1231 are gone with the kept wires.
- Setup is repaired with every move of the resizer (sizing, buffering,
  pin swaps, cloning), since sizing no longer costs route time.
- The Makefile saves the repair as a target of its own
  (``make eco-repair``, ``8_eco_placed.odb``), so that the route can
  start again from it.

``make eco-repair`` ran in 469 s on 12 threads (extraction 70 s before
it). The clock balance, slew repair and hold repair gave the same figures
as run a12. Setup: 1,307 endpoints, 333 cells resized (181 up, 150 flavor
swaps), 45 buffers, 52 pin swaps, 6 clones; -88.5 to -46.2 ps, with 413
endpoints left, on extracted parasitics for unchanged nets and placement
estimates for new ones. In all, 101 flavor swaps, 879 new or resized
cells and 1,641 cells on new nets. The incremental global route ended
within the 469 s.

The route of this repair has not run. From run a11's route it should
take about 3 h 20 min on 12 threads and 48 GB.

5. Tree trials t9 and t10
==========================

Trial t9 ran the tree stage of commit 123d4b4 on run a09's scanned
placement, with one step added after the tree builder: every clock buffer
of the tree, deepest first, was moved to the middle of its loads'
bounding box when it stood more than 15 um from it, and the placement
legalized. It stopped once the tree was balanced. Both trees were then
routed globally and read on global route parasitics by
``scripts/clock_arrivals.tcl``:

==================  ===============  ===============  ===============
Tree                SS min to max    SS 1st to 99th   FF min to max
==================  ===============  ===============  ===============
run a10 (t7)        520.9 to 588.7   529.5 to 566.6   339.7 to 400.9
trial t9            554.4 to 652.6   565.9 to 614.8   360.4 to 433.4
==================  ===============  ===============  ===============

- 105 buffers moved, among them the refill subtree's first levels: its
  second-level buffer now stands beside the gate (119.2, 53.3 um), and
  its slowest net reads 29.8 ps on global route parasitics. Read the same
  way, run a10's tree gives 35.7 ps for that net, not the 112.8 ps of the
  global route stage's database (run a11): the detour appears only after
  the repairs of the tree and global route stages (7,237 hold buffers at
  global route), so this reading cannot show whether the move cures it.
- But trunk buffers moved too (one by 56 um), the latest gate arrived 29
  ps later, the tree took 2,643 delay buffers (run a10: 2,238), and the
  latest register now sits behind six chain buffers on a trunk leaf.

The trial is not kept.

Trial t10 moved only the buffers of gated subtrees (73, the refill
subtree's three among them) and left the trunk as the tree builder
placed it. Read the same way:

==================  ===============  ===============  ===============
Tree                SS min to max    SS 1st to 99th   FF min to max
==================  ===============  ===============  ===============
run a10 (t7)        520.9 to 588.7   529.5 to 566.6   339.7 to 400.9
trial t10           541.0 to 590.1   547.6 to 585.4   345.9 to 396.7
==================  ===============  ===============  ===============

The spread falls from 67.8 to 49.1 ps at SS and from 61.2 to 50.8 ps at
FF, with the latest register where it was and the median 17 ps later;
the tree took 2,464 delay buffers (run a10: 2,238). The step is kept as
``flow/scripts/tree_relocate.tcl``, the candidate for the tree stage's
next change, which has not been made: a change to
``cts.tcl`` rebuilds the tree and every later stage, and run a13's repair
is to be routed and signed off first. Whether it also cures the refill
detour shows only after the repairs of the global route stage. A whole
tree stage with this step was started on 12 threads: its setup repair
began at -117.1 ps on 3,200 endpoints (run a10's: -114.8 ps on 3,154)
and had not ended after 33 minutes, where run a10's whole repair took 13,
so it was stopped.

6. What is open
===============

- The ECO route of run a13's repair, then the finish stage and
  ``make signoff``, have not run. No ECO database exists, and no sign-off
  has run on this tree.
- The worst setup paths start at ``egr_ready[0]`` (section 2).
- The refill subtree's first levels are still placed by the tree builder;
  trial t10's move of gated subtree buffers is not yet in ``cts.tcl``.
