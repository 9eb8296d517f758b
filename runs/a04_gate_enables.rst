=====================================================
Run a04: clock gate enables moved off the late paths
=====================================================

1. Cause
========

Run a03 showed that an ICG gets its clock about 110 ps before the flops that
it drives, so an enable that comes late in the cycle loses that much. The
lanes' skid, H and A gates took their enables from the grant and from
``ing_valid`` (500 ps input delay), the egress gates from ``egr_ready``
(420 ps), and several spill gates from ``axi_awready``, ``axi_wready`` and
``axi_rvalid`` (380 ps). The crossbar's spill bin select also fanned out to
256 bits of staging write data in the cycle in which it arrived.

2. Fix
======

Each such gate now opens on an early, registered condition that covers
every load, and the exact late condition is a load or hold choice in the
flop's D input. The spill writer takes each record into an intake register
first, so the staging write data come only from registers (the spill path
is one cycle longer, and the credit loop is at most 15 cycles). The refill
reader excludes the bin in its issue stage through a registered one-hot.
All 12 bench runs pass with the same figures, and the mutants check passes.

3. Result
=========

The table compares run a02 (commit 4d34763) with this run (the commit that
adds this record), both through placement with one timing repair.

=================================  ============  ============
Figure                             a02           a04
=================================  ============  ============
Cells after synthesis              84,162        94,008
Scan cell area                     13,518 um2    14,686 um2
Core (width x height)              304.7 x 217.1 310.5 x 221.4
WNS before timing repair           -110.8 ps     -335.4 ps
WNS after timing repair            -3.5 ps       -42.2 ps
TNS after timing repair            -4.3 ps       -20,933.7 ps
Cells after placement              89,260        99,394
SLVT share                         11.79%        11.98%
=================================  ============  ============

The placed figures are on ideal clocks, so they do not show the gain at the
clock gates, which run a03 measured only after the tree. The cost is that
the grant now drives the 131-bit hold choice of the H and skid registers of
every lane, and that path is the worst at placement::

    g_lane[4].u_ingress.h_valid/QN -> ... -> g_lane[7].u_ingress.skid_head[110]/D   -42.2 ps

The hold muxes also added about 9,800 cells. The clock tree has not been
built on this netlist yet, so the net effect after the tree is not known.
