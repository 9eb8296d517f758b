===================================================================
Run a43: revision A rebuilt from synthesis for the swap stage
===================================================================

Run a43 builds revision A again from synthesis with the committed
scripts of commit 6d8ec92 (8 threads), in an empty build folder, since
the databases of runs a40 to a42 were gone. The scripts of every stage
through the ECO route are those of runs a40 and a41, so the run repeats
them. Its detailed route was stopped in its second iteration, since it
could not end within the round (section 2).

1. Through global route
=======================

``make eco-repair`` (8 threads) built every stage from synthesis with
the same figures as runs a37 and a40:

==========================================  ===============  ===============
Figure                                      Run a40          Run a43
==========================================  ===============  ===============
netlist SHA-256                             c5ac5c2e...      the same
placement                                   94,517 cells,    the same
                                            44.41%
global route stage before repair            setup -81.1 ps   the same
after repair                                setup -2.2 ps,   the same
                                            hold +2.1 ps
slew violations, antenna violations         0, 0             0, 0
instances                                   121,754          121,754
==========================================  ===============  ===============

Stage times at 8 threads, run a40 against run a43: placement 1,170 and
1,188 s, tree 837 and 1,121 s, leaf arrivals 232 and 359 s, global route
stage 1,079 and 1,345 s. This machine ran the tree and route stages
about a quarter slower.

2. Detailed route
=================

The detailed route started from the global route stage's database at 8
threads, with a 32 GB swap file beside the machine's 47 GB. Its first
iteration ended with run a40's count of violations, and the route ran
far slower than run a40's:

==========================================  ===============================
Figure                                      Run a43, 8 threads
==========================================  ===============================
pin access                                  10 min 51 s
iteration 0                                 1 h 40 min 44 s (12 h 58 min of
                                            CPU, 7.7 cores busy), 58,601
                                            violations (run a40: 58,601),
                                            42.2 GB, 44.0 GB peak
iteration 1                                 30% after 51 min (47,012
                                            violations left in it), 45.0 GB
swap in use                                 none; no memory pressure
==========================================  ===============================

Run a40's whole route of 17 iterations took 4 h 48 min; here the first
two would have taken about 4 h 30 min, and the route would have ended
past the end of the round, so it was stopped about 3 h after it
started, with nothing saved. The tree and global route stages had run
25 to 55% slower than in run a40 on the same scripts.

A probe at 14 threads (``route.tcl`` with its outputs moved to a scratch
folder) ran the same route's first iteration for 23 min and was stopped:

=========================  ==================  ==================
Point of iteration 0       8 threads           14 threads
=========================  ==================  ==================
10%                        5 min 26 s,         4 min 19 s,
                           18.0 GB             18.9 GB
20%                        9 min 01 s,         7 min 15 s,
                           28.1 GB             29.2 GB
50%                        28 min 14 s,        23 min 08 s,
                           34.9 GB             35.9 GB
violations at 30% and 50%  13,338; 26,864      the same
=========================  ==================  ==================

Fourteen threads ran the iteration 1.22 times as fast as eight, for
about 1 GB more memory, so more threads alone would not bring the route
within one round on this machine.

3. Not run
==========

The detailed route, the ECO stage and its route, the swap and finish
stages, the views and sign-off did not run. The global route stage's
database (``7_groute.odb``) is the last one of this run. On a machine
that runs the route as run a43's did, the route (about 7 to 8 h at 8
threads, from the pace above) and the ECO route of the whole database
(3 h 05 min in run a41, on a faster machine) each take more than a
round; a route that stops after a set number of iterations, saves its
database and goes on in a later round from it, as the ECO route already
goes on from a routed database, has not been written or tried.
