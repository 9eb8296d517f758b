=====================================================
Run b02: revision B through global route
=====================================================

1. Result
=========

Revision B was built with the committed scripts of commit c38e8d9 from
synthesis through the global route stage (``make REVISION=icicle_hrr_b
groute``, 8 threads). Its synthesis results were copied from run a31's
build, whose synthesis stamp (the hashes of the RTL, constraints and flow
configuration) equals the one of this commit; every later stage ran here.
Its scan chains follow revision A's order in ``flow/scan_chains.txt``, as
the frozen netlist asks. The global route
stage's process was stopped for about 1 h 45 min while revision A's
detailed route (run a34) needed the machine's memory, so its time in the
table below is not the stage's own.

==========================================  ===============================
Figure                                      Run b02
==========================================  ===============================
floorplan (scan netlist)                    13,815.9 um2 of cells, core
                                            310.500 x 203.040 um,
                                            utilization 46.60%
tree stage: clock gate clones, clock        87, 67, 641
buffer clones, delay buffers
tree stage: SRAM clock lead at SS           50.8 to 67.5 ps
tree stage, placement parasitics            setup +25.0 ps, hold +5.4 ps
global route stage: leaf trim               175 delay buffers added, none
                                            removed
before repair (global route)                setup -84.7 ps, hold -30.0 ps
after repair (global route)                 setup -16.3 ps (TNS -41.1 ps),
                                            hold +1.6 ps
hold buffers after the stage                6,157 (scan 1,069, port 3,768,
                                            SRAM 1, other 1,319)
instances                                   114,855
antenna violations                          0
stage times                                 place 607 s, tree 519 s, leaf
                                            arrivals 229 and 237 s, global
                                            route stage 8,575 s with the
                                            stop above
==========================================  ===============================

The worst setup path after the repair is the spill writer's AXI4 error
event into configuration counter 1 (``u_spill_wr.ev_axi_err[1]`` to
``u_cfg_cdc.g_counter[1].axierr_count[31]``, -16.3 ps at SS).

2. Clock on a new global route
==============================

The own clock check's limits, run with a new global route of the stage's
database in a session for each corner (the trial script that gave run
a31's figures):

==========  ===============  ===============  ========================
Corner      clk_core skew    limit            SRAM leads
==========  ===============  ===============  ========================
SS          70.7 ps          80 ps            52.2 to 83.4 ps (30-90)
TT          49.1 ps          60 ps            40.1 to 60.3 ps (20-70)
FF          43.7 ps          45 ps            31.8 to 53.5 ps (15-60)
==========  ===============  ===============  ========================

Insertion is 403.1, 313.7 and 267.8 ps, and clk_ring's skew 22.8, 18.6
and 18.3 ps.

3. Where it stands
==================

Revision B meets hold and its clock limits at global route, and misses
the start condition of a detailed route on setup (-16.3 ps against
-10). The scan hops need 1,069 hold buffers against revision A's 134,
because the chains keep revision A's order over revision B's placement.
Revision B has not been routed in detail: its route needs about 45 GB,
which cannot run beside revision A's ECO route on this machine.
