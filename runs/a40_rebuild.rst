===================================================================
Run a40: revision A rebuilt from synthesis in an empty build folder
===================================================================

Run a40 builds revision A from synthesis with the committed scripts of
commit 2f8d74a (``make eco-repair``, 8 threads), in an empty build folder,
since no database of run a37 was left. The RTL and the scripts of every
stage through the ECO repair are those of run a39 (commit c8ebbe2); the
commits since changed documents and the ECO route only. Run b04 built
revision B through placement beside it (``make REVISION=icicle_hrr_b
place``, 8 threads, at a lower priority).

1. Repeat of run a37
====================

Every figure that the stages print came out as in run a37 and run b03,
so the flow repeats at a fixed thread count:

==========================================  ===============  ===============
Figure                                      Run a37 or b03   Run a40 or b04
==========================================  ===============  ===============
netlist SHA-256, revisions A and B          equal            equal
                                                             (c5ac5c2e...)
placement, revision A                       94,517 cells,    same
                                            44.41%
placement, revision B                       94,377 cells,    same
                                            48.38%
global route stage before repair            setup -81.1 ps   same
after repair                                setup -2.2 ps,   same
                                            hold +2.1 ps
slew violations, antenna violations         0, 0             0, 0
instances                                   121,754          121,754
==========================================  ===============  ===============

Stage times at 8 threads: placement 1,170 s, tree 837 s, leaf arrivals
232 and 225 s, global route stage 1,079 s.

2. Detailed route
=================

The detailed route ran on the global route stage's database at 8 threads,
with the 16 GB swap file beside the machine's 47 GB as for run a37.

==========================  ===============  ===============
Figure                      Run a37          Run a40
==========================  ===============  ===============
violations by iteration     58,601; 16,633;  the same
                            16,430; 2,209;
                            908; 509; 264;
                            193; 175; 127;
                            37; 26; 7; 6;
                            6; 6; 0
markers at the end          0                0
wire length, vias           1,339,906 um,    1,341,578 um,
                            1,442,106        1,451,156
time, peak memory           15,508 s,        17,302 s,
                            47.2 GB          47.5 GB
==========================  ===============  ===============

The violations of every iteration match, but the wire length and vias
that the router prints at the end differ from run a37's record by 0.12%
and 0.63%, and run a37's log is gone, so whether the two routes are the
same, or the record took its figures from another line, is not known.

3. ECO stage
============

The ECO stage and the ECO route of the whole database ran on this route
as run a41 (record ``runs/a41_eco.rst``). Its repair read setup -13.5 ps
and hold -13.6 ps on this route's extraction, run a37's figures, and gave
the same repair.
