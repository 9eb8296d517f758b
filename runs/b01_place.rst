=====================================================
Run b01: revision B through placement
=====================================================

1. Result
=========

Revision B was built with the flow's own scripts through global placement
(``make REVISION=icicle_hrr_b NUM_CORES=4 place``, flow of commit 25f6bd9,
RTL of commit 5e15793). Its synthesized netlist is byte for byte the one
of revision A that run a15 was built from, and its floorplan gives the
frozen outline of revision B::

    floorplan: cells 14686.1 um2, macros 15561.0 um2, core 310.500 x 203.040 um, utilization 47.98%

The table compares it with revision A placed from the same netlist (run
a04). Both are on ideal clocks at SS, after one timing repair.

======================================  ================  ================
Figure                                  a04 (A)           b01 (B)
======================================  ================  ================
Die (width x height)                    314.82 x 225.72   314.82 x 207.36
Utilization of the scan netlist         44.00%            47.98%
Utilization with port and repair cells  45.32%            49.45%
Cells after placement                   99,394            99,516
SLVT share of cells                     11.98%            11.89%
Worst slack before timing repair        -335.4 ps         -325.2 ps
Worst slack after timing repair         -42.2 ps          -47.1 ps
Total negative slack                    -20,933.7 ps      -28,603.6 ps
Global route overflow                   none              none (18.1% used)
======================================  ================  ================

The worst path before repair is the grant's hold choice into another
lane's H record, as in run a04, and after repair the egress entry
registers of bin 0 behind ``egr_ready`` (-47.1 ps at
``g_bin[0].u_egress.g_entry[0].record[127]``)::

      -325.2  g_lane[3].u_ingress.h_home[0]$_DFFE_PP_/QN -> g_lane[5].u_ingress.h_record[69]$_DFFE_PP_/D

2. Checks
=========

The checks below ran on the placed database.

==============================================  ==================================
Check                                           Result
==============================================  ==================================
``make check-floorplan`` (revision B)           every judged item passed, chains
                                                not stitched yet
``make check-pins``, against run a15's layout   pass: 1,040 west, 1,040 east,
                                                688 south pins identical, 145
                                                north pins moved 18.360 um down
                                                in order, 10 macros and the
                                                monitor blockage in place
``make check-pins-selftest``                    rejects ``axi_awid[0]`` moved
                                                one track
``signoff run --early``                         SIGNOFF PARTIAL, lock, placement,
                                                sdc, constrained and exceptions
                                                pass
==============================================  ==================================

The pin check was also run against a copy of run a15's layout with its die
cut to revision B's height and its north pins moved down by 18.360 um
(pass), and against that copy with ``clk_core`` and ``rst_core_n``
swapped (four mismatches, two of them on the north order).

The stages took the times below on four threads (synthesis on one).

==========================  ============
Stage                       Time
==========================  ============
synthesis                   2 min 30 s
scan swap                   15 s
floorplan                   3 s
power grid                  2 min 32 s
placement                   24 min 8 s
early sign-off              2 min 42 s
==========================  ============

The scan stitching stage (``make REVISION=icicle_hrr_b stitch``, 52 s)
then read the committed chain order and stitched every flop::

    scan_stitch: 21801 flops on 17 chains of 1250 1250 1250 1250 1250 1250 1250 1250 1250 1250 1250 1250 1250 1250 1250 1250 1801 flops

The floorplan check on that database traces all 17 chains from their
scan inputs, 21,801 of 21,801 flops.

3. Not run
==========

The clock tree, routing and sign-off of revision B wait for the new clock
tree, hold repair and route of revision A, which revision B reuses stage
for stage, and for the chain order that revision A commits after its
tree.
