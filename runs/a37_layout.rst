=====================================================================
Run a37: the response and crossing RTL laid out from synthesis
=====================================================================

Run a37 builds revision A from commit ed6caa8's RTL with the flow of
commit 51faf70, from synthesis on, on 8 threads. The RTL change matches
an AXI response only to a burst whose address handshake (and, for a
write, last W beat) came at an earlier edge, and masks the crossing's
snapshot take and configuration answer with the port reset stage. The
global route stage repairs slew with half the limit as margin ahead of
its other repairs, and repairs slew and hold once more after them.

1. Synthesis and placement
==========================

The spill writer gains two counts per bin (open AW and open last W, 5
bits each) and the W channel's bin, the spill reader one count of due
beats per bin (7 bits). Synthesis gives 87,687 cells against 86,234 for
the previous RTL (run a20). Placement reads 44.41% utilization with
94,517 cells and no overflow, and `signoff run --early` and the floorplan
check pass on it.

2. Global route stage
=====================

A first try repaired slew with half the limit as margin on global route
parasitics. The resizer then ran the global router again for every
buffer that it put in, and the pass had not ended after 20 minutes, so it
was stopped. The committed stage makes that pass on placement
parasitics, then repairs with 20% of margin on the global route as
before. The table compares the stage's result with run a31's.

==========================================  ==========  ==========
Figure                                      Run a31     Run a37
==========================================  ==========  ==========
leaf trim (delay buffers added)             \-          112
slew repair at half the limit, placement    \-          7,428
parasitics (buffers)                                    buffers in
                                                        2,943 nets
slew repair at 20%, global route            \-          12 buffers
(buffers)                                               in 6 nets
setup before repair, SS                     \-          -81.1 ps
setup after repair, SS                      +4.5 ps     -2.2 ps
hold after repair                           +2.0 ps     +2.1 ps
hold buffers                                5,506       5,822
slew violations left (global route)         \-          0
instances                                   114,033     121,754
overflow                                    none        none
==========================================  ==========  ==========

The one setup miss is the spill reader's new due-beat count of bin 6
(``u_spill_rd.beats_open[34]``, -2.2 ps), which adds the accepted AR's
length to the count in the cycle of the handshake. Global route usage
rose from 25.4% to about 31% of the tracks.

3. Clock on a new global route
==============================

A trial script outside the repository routes the stage's database
globally again and reads ``scripts/check_clock.tcl``'s limits, one corner
per session:

==========  ===============  ===============  ===============
Corner      clk_core skew    limit            insertion
==========  ===============  ===============  ===============
SS          71.9 ps          80 ps            465.2 ps
TT          53.1 ps          60 ps            359.3 ps
FF          50.2 ps          45 ps            302.8 ps
==========  ===============  ===============  ===============

All ten SRAM leads are within their limits. Skew at FF is over its limit,
as in run a31 (49.2 ps). The route started anyway, since the ECO stage's
subtree trim works on the route's own extraction (run a36), which this
record states as a departure from the start condition.
