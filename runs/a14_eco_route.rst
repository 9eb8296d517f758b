=====================================================
Run a14: whole ECO route of run a13's repair
=====================================================

Run a14 ran ``make eco`` on run a13's repaired database
(``8_eco_placed.odb``, flow commit de8e9fc; ``eco_route.tcl`` unchanged
from that commit to 82a4989). It was stopped in pass 53 (passes count
from 0) with one marker left, before it saved a database. Trial t11 ran
the new fix stage on run a11's route.

1. Route
========

``eco_route.tcl`` removed the wires of 129,822 nets and routed the whole
layout from its guides on 12 threads. Markers after each pass, against
run a11's whole route of its global route:

==========  ================  ==============  ================
Pass        Run a14 markers   Pass time       Run a11 markers
==========  ================  ==============  ================
0           60,401            31 min 49 s     57,546
1           16,016            42 min 02 s     14,107
2           14,454            31 min 48 s     12,877
3           2,371             19 min 23 s     1,619
4           1,196             5 min 34 s      809
5 to 10     947 to 342        3 to 5 min      670 to 185
11 to 18    181 to 76         2 to 5 min      125 to 26
19 to 22    68, 11, 11, 3     under 4 min     22 to 15
23 to 29    1                 under 3 min     9 to 2
30 to 52    1                 up to 15 min    0 at pass 29
53          1 (stopped)       over 39 min     \-
==========  ================  ==============  ================

From pass 23 the route held one marker. The router's later passes
work on larger regions, and several ran on one thread: passes 43, 46 and
51 took 10.6, 10.8 and 14.7 minutes, and pass 53 had run 39 minutes at
90% when the run was stopped, 5 h 12 min after it started. The router
writes its database and its marker report only at its end, so neither
exists, and the marker's place and type are not known. The log's figures
above come from ``build/icicle_hrr_a/logs/8_eco_route.log``.

2. Changes to the stage (commits 07bc093 and the next)
======================================================

- ``eco_route.tcl`` ends the route after 30 passes, 0 to 29
  (``-droute_end_iter 30``), and writes its marker report every five
  passes. Run a11's whole route ended clean after
  pass 29, and run a14 reached one marker in pass 23.
- ``eco_fix.tcl`` (``make eco-fix``, ``8_eco_fixed.odb``) reads the
  router's marker report, removes the wires of every signal net that a
  marker names, routes again with every other wire kept, and fails if a
  marker is left. With no marker it copies the database. A marker that
  names no signal net, or a net that the database lacks, fails at once;
  both were seen to fail on such reports.
- The Makefile passes a route that fails only on its marker count to the
  fix stage, and the finish stage reads the fix stage's database.

3. Trial t11: the fix stage on run a11's route
==============================================

``eco_fix.tcl`` ran on run a11's routed database (no marker) with a
report naming two nets (``_040000_`` and ``_040001_``), on 12 threads,
to time a reroute of a few nets with every other wire kept. The router
assigned tracks for the whole layout again (587,524 vertical and 445,642
horizontal wires) and worked on every tile in its first pass, as run
a12's route of the changed nets did:

============  ==========  ==========  ===========  ===========
Pass 0        10%         30%         60%          80%
============  ==========  ==========  ===========  ===========
Elapsed       3 min 56 s  9 min 54 s  19 min 52 s  25 min 58 s
Markers       0           2,059       3,292        4,490
Memory        26.6 GB     44.6 GB     46.7 GB      46.9 GB
============  ==========  ==========  ===========  ===========

The router thus makes new markers on nets whose wires were kept, and a
reroute of a few nets costs at least a pass over the whole layout and
likely several. The trial was stopped at that point, before
its first pass ended, so the fix stage's time stays unknown. The stage
stays as written, since it is the scripted path for a last marker, but
it is not expected to be quick; the marker reports that the route now
writes every five passes should show what the last marker is before the
route ends, which decides whether a cell move in the repair serves
better.

4. What is open
===============

- The ECO route of run a13's repair: about 3 h 15 min to pass 29
  (``make eco``), then the fix stage, the finish stage and
  ``make signoff`` (run a09: 2 h 16 min with 8 jobs). Without the fix
  stage they take about six hours, on a build folder that keeps run
  a13's repaired database. The fix stage
  adds an unknown time (section 3).
- The worst setup paths start at ``egr_ready[0]`` (``runs/a12_eco.rst``,
  section 2).
- The refill subtree's first levels are still placed by the tree builder
  (``runs/a12_eco.rst``, section 5).
