=====================================================================
Run a34: detailed route of run a31 and an ECO on its extraction
=====================================================================

Run a34 routes run a31's global route database (scripts of commit
e68c3ea, record ``runs/a21_groute.rst``) in detail with the committed
route stage, and runs the ECO and finish stages of commit 3bfaa44 on it.
The ECO stage of that commit trims the clock leaves again on the
extraction of the detailed route. Commit 3bfaa44 also changed
``leaf_offsets.tcl``, an input of the global route stage, in a branch that
only a SPEF selects; the global route stage was not run again, since its
path through the script is unchanged.

1. Why the route started
========================

The start condition of a detailed route asks for skew within the
specification's limits on global route parasitics. Run a31 met setup
(+4.5 ps) and hold (+2.0 ps) without overflow, and skew at SS (45.9 ps)
and TT (52.8 ps), but read 49.2 ps at FF against 45 on a new global
route. A leaf's arrival moved by up to 10 ps between two global routes of
one database (runs a31 and a32), so the global route's figure does not
decide the routed one, and the route also had to be measured for time
and memory at 8 threads. The route started with skew at FF over its
limit, which this record states as a departure from the start condition.

2. Detailed route
=================

==========================  ==========================================
Figure                      Run a34
==========================  ==========================================
threads                     8
time                        9,151 s (2 h 33 min), of which 2 h 28 min
                            in the router's iterations
peak memory                 44.9 GB (``/usr/bin/time``; run a15's route
                            at 12 threads: 47.8 GB, and the machine
                            swapped)
violations by iteration     50,320; 11,673; 10,138; 530; 62; 11; 11; 0
markers at the end          0
wire length                 1,295,620 um, 1,342,937 vias
==========================  ==========================================

3. Clock on the detailed route
==============================

The own clock check (``scripts/check_clock.tcl``) on the route's
database and extraction, one corner per session:

==========  ===============  ===============  ===============
Corner      clk_core skew    limit            insertion
==========  ===============  ===============  ===============
SS          55.7 ps          80 ps            395.9 ps
TT          55.9 ps          60 ps            306.0 ps
FF          61.3 ps          45 ps            258.0 ps
==========  ===============  ===============  ===============

clk_ring's skew is 33.4, 28.2 and 26.0 ps against 60, 45 and 35. The
leaves at the two ends are the same as on run a31's global route, each
further out: bin 4's egress entries 1 and 2 come 25.5 ps early at FF (21
on the global route), and ingress lane 1's record gate ``a_clk`` 25.2 to
34.1 ps late (up to 25.6). The early leaves are not global route noise:
at the tree stage's global route, from which the global route stage's
trim read them, the six earliest read 10.8 to 11.8 ps early, just inside
the trim's 12 ps, so that trim left them, and the stage's repairs and
routes then moved them further out. Only a trim on the final wiring
reaches them. Lane 1's record gate spreads its own leaves over 28 ps at
FF (+6.4 to +34.1 ps), the longest wires of one gate's subtree.

4. ECO stage
============

Before the repair, on the extraction: setup -13.7 ps at SS (the enable
of ingress lane 5's H register gate, then the spill writer's address and
staging SRAM inputs) and hold -5.1 ps at FF (the D inputs of ingress
lane 7's and lane 1's A record registers). The ECO stage of commit 3bfaa44 trims by the global route
stage's leaf rule (a delay buffer at each leaf over 12 ps early at FF,
one removed above leaves over 18 ps late whose every neighbour is late),
then repairs slew, setup by sizing and hold by buffers:

==========================================  ===============================
Figure                                      Run a34 ECO
==========================================  ===============================
leaf trim                                   261 delay buffers added, 2
                                            removed (51 leaves late)
slew repair                                 67 nets, 70 buffers
setup repair                                39 cells resized (29 by
                                            threshold voltage), 3 pin swaps
hold repair                                 118 buffers
after the repair (new nets estimated)       setup +11.4 ps, hold +4.0 ps
cells new, resized or moved                 461
nets routed                                 1,431 (760 changed, 671 held
                                            nets with wires on M1 over
                                            changed cells)
ECO route                                   3,130 s, 32.7 GB peak, 30
                                            passes, 544 markers left
finish stage, extracted                     setup -19.6 ps at SS (TNS
                                            -362.7 ps), hold -5.9 ps at
                                            SS and -9.8 ps at FF
==========================================  ===============================

The ECO route did not end clean: 505 of its 544 markers lie in the
crossbar between (115, 78) and (150, 110) um, 279 of all on M2 (251
shorts, 174 end-of-line keep-outs). The slew repair had put 27 BUFx16f and
BUFx12f buffers there, and their pins lay under held nets' M2 wires,
which the ECO route does not move: it routes again only held nets with
wires on M1 over a changed cell, though its comment names M1 to M2.

The own clock check on the finish stage's layout (one corner per
session) reads clk_core skew 62.7, 56.3 and 56.8 ps at SS, TT and FF,
against 80, 60 and 45: the trim took FF from 61.3 to 56.8 ps only. The
leaves of bin 1's egress entry 0 that the trim left (-11.8 ps on the
route) came to -22.1 ps: their neighbours under the same gate took a
BUFx2 in place of their BUFx16f input on the gate's subtree net, so that
net lost load and the untrimmed leaves came earlier. Lane 1's record gate
kept its delay buffer, since not every leaf under it was late, and its
latest leaf stayed at +33.0 ps.

5. Run a35: the ECO with the routing fixes, stopped
===================================================

Run a35 ran the ECO stage of commit d3b589c on run a34's route: slew
repair with buffers up to BUFx10 (67 nets, 69 buffers) and held nets with
wires on M1 or M2 over changed cells routed again. It had 2,834 nets to
route (759 changed, 2,075 held nets over changed cells), and its ECO route
read 25,128 violations after its first pass. It was stopped there, after
1,471 s (37.2 GB peak), for run a36, which carries the same two changes
and the subtree trim below, since two ECO routes do not fit in the
machine's memory together.

6. Run a36: the ECO with a subtree trim
=======================================

Run a36 ran the ECO stage of commit 4ca9f95 on run a34's route: the
slew and routing changes of run a35, and a clock trim by subtree. For
each leaf over 18 ps late at FF the nearest delay buffer above it comes
out if no leaf under it then comes over 12 ps early at FF or 35 ps at
SS; for each leaf over 12 ps early at FF one delay buffer goes in at the
input of the highest clock cell above it whose every leaf then stays
within 12 ps late at FF and 30 ps at SS, so that a whole gate's subtree
moves together and no parent net loses load.

==========================================  ===============================
Figure                                      Run a36 ECO
==========================================  ===============================
clock trim                                  23 delay buffers added above
                                            23 clock cells, 9 removed;
                                            planned leaf offsets at FF
                                            -11.6 to +23.0 ps
slew repair                                 67 nets, 69 buffers (BUFx10 at
                                            most)
setup repair                                60 cells resized (40 by
                                            threshold voltage), 6 pin swaps
hold repair                                 75 buffers
after the repair (new nets estimated)       setup +9.1 ps, hold +4.0 ps
cells new, resized or moved                 187
nets routed                                 1,264 (389 changed, 875 held
                                            nets with wires on M1 or M2
                                            over changed cells)
==========================================  ===============================

The own clock check on the repaired database before its route, with the
route's extraction on every unchanged net and no wire on the new ones
(which the trim places at the pins that they drive), one corner per
session:

==========  ===============  ===============  ===============
Corner      clk_core skew    limit            run a34 routed
==========  ===============  ===============  ===============
SS          70.0 ps          80 ps            62.7 ps
TT          46.2 ps          60 ps            56.3 ps
FF          41.4 ps          45 ps            56.8 ps
==========  ===============  ===============  ===============

This is an estimate, not the routed layout: the nets that the ECO
routes again are read without parasitics.

The ECO route did not converge. Its passes read 20,500, 9,503, 8,086,
6,151, 5,333, 4,879 and 4,494 violations, most of them again in the
crossbar between (115, 78) and (150, 110) um, where the slew repair put
27 BUFx10 buffers in place of run a34's BUFx16f. At about 4 minutes a
pass, its 30 passes would have run past the session, so it was stopped
in its eighth pass, and run a36 has no routed or finished layout. The extraction of run
a34's route has 67 nets over Liberty's 320 ps slew limit at SS, up to
413.7 ps on crossbar gate inputs (``_104066_/A2``), which the global
route stage's repair, with 20% of slew margin on global route estimates,
did not see. A one-corner session at SS on run a31's global route
database, routed globally again, reads the worst of them (net
``_053085_``, a BUFx2 driving nine crossbar gates) at 216 ps on global
route parasitics against 413.7 ps on the detailed route's extraction:
the crossbar's routed wires load their drivers about twice as much as
their global route estimate. The same session still finds slew
violations on the global route stage's own result, up to 384.0 ps at
``u_spill_rd.refill_word[45]/D``, since that stage repairs slew before
its setup and hold repairs and not after them. Both belong to the
stages before the detailed route, not to buffers put in between held
wires.
