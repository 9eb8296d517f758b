=====================================================
Run b03: revision B through global route, present RTL
=====================================================

1. Result
=========

Revision B was built with the committed scripts of commit d8a4d47 from
synthesis through the global route stage (``make REVISION=icicle_hrr_b
groute``, 8 threads, at a lower priority beside revision A's ECO stage).
Its synthesis ran in its own build and gave a netlist whose SHA-256
equals that of run a37's (revision A), as the frozen netlist asks. Its
scan chains follow revision A's order in ``flow/scan_chains.txt``.

==========================================  ===============================
Figure                                      Run b03
==========================================  ===============================
floorplan (scan netlist)                    13,998.9 um2 of cells, core
                                            310.500 x 203.040 um,
                                            utilization 46.89%
placement                                   48.38% utilization, 94,377
                                            cells, no overflow
tree stage, placement parasitics            setup +11.3 ps, hold +7.9 ps
                                            at SS; clk_core latency 315.6
                                            to 392.3 ps at SS
global route stage: leaf trim               71 delay buffers added, 3
                                            removed
slew repair at half the limit, placement    8,232 buffers in 3,256 nets
parasitics
before repair (global route)                setup -47.8 ps, hold -17.4 ps
after repair (global route)                 setup -3.0 ps (TNS -3.0 ps,
                                            one endpoint), hold +2.1 ps
hold buffers after the stage                5,253 (scan 752, port 3,384,
                                            SRAM 0, other 1,117)
slew violations left (global route)         0
overflow                                    none (30.48% of the tracks)
instances                                   121,094
antenna violations                          0
stage times                                 place 1,091 s, tree 764 s,
                                            leaf arrivals 281 and 272 s,
                                            global route stage 871 s
==========================================  ===============================

The one setup miss is the enable of ingress lane 7's H gate
(``g_lane[7].u_ingress.u_h_gate.u_icg/ENA``, -3.0 ps at SS), the same
kind of endpoint as run a37's worst after its route. Against run b02
(previous RTL), setup after the stage improved from -16.3 ps to -3.0 ps
and the hold buffers fell from 6,157 to 5,253.

2. Clock on a new global route
==============================

The own clock check's limits, run with a new global route of the stage's
database in a session for each corner (the trial script outside the
repository that gave runs a31's and a37's figures):

==========  ===============  ===============  ========================
Corner      clk_core skew    limit            SRAM leads
==========  ===============  ===============  ========================
SS          58.0 ps          80 ps            33.8 to 79.3 ps (30-90)
TT          39.6 ps          60 ps            20.1 to 50.0 ps (20-70)
FF          39.2 ps          45 ps            13.5 to 41.5 ps (15-60)
==========  ===============  ===============  ========================

Skew and insertion (398.3 ps at SS) pass at every corner. The refill
reader's staging SRAM leads the registers by 13.5 ps at FF, 1.5 ps short
of its limit, and 20.1 ps at TT, at the edge of its own. The ECO stage
takes the slowest clock buffer of its own branch out above an SRAM whose
lead at FF it reads under 11 ps (its reading runs about 4 ps under the
clock check's), which is the stage that acts on it; until then it is
open for revision B.

3. Not run
==========

Detailed route, ECO, finish and sign-off have not run on revision B: its
detailed route needs about the memory of the machine (run a37's took
47.2 GB with a swap file), so it cannot run beside revision A's stages.
