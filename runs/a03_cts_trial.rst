===============================================================
Run a03: scan stitching, clock tree and routing trial, revision A
===============================================================

1. Result
=========

The stages after placement were first run on a copy of the placed database
of run a02 (commit 4d34763, before the clock gate fix of run a04), with the
scripts ``scan_stitch.tcl``, ``cts.tcl`` and ``route.tcl``. The chain
order was written but is not committed, because the netlist has changed
since. Scan stitching and the clock tree finished. Global routing finished
without overflow. Detailed routing was stopped at 30% of its first pass,
because its memory had reached 33.5 GB and was still rising, so there is no
routed database, GDS or DRC count.

The table gives the figures after the clock tree, with the SDC read again.

==========================================  ============  ============
Figure                                      SS            FF
==========================================  ============  ============
Setup WNS                                   -1.2 ps       +154.1 ps
Hold WNS                                    -40.8 ps      -38.7 ps
Register clock latency, min / mean / max    535/602/654   301/328/355
Port registers from the mean (limit 30 ps)  51.1 ps       23.1 ps
==========================================  ============  ============

Scan stitching gave 16 clk_core chains of 1,232 or 1,233 flops and one
clk_ring chain of 1,801 flops. Each synchronizer first stage is stitched
directly ahead of its own second stage. After global routing the setup WNS
at SS was -49.9 ps, at a lane's clock gate enable, and hold WNS -65.2 ps.

2. Causes
=========

The lanes' clock gates take their enable from the allocation loop. Each
gate gets its clock about 110 ps before the flops that it drives, so the
enable path lost that much of the cycle (-190 ps before repair). The RTL
now drives each such gate from an early registered condition and keeps the
late condition in the flop's D input (run a04).

Hold repair stopped with RSZ-0064 after 6,213 buffers. The worst paths are
scan paths between chain neighbours on different clock gates, up to 122 ps
apart, and input ports against an insertion delay of 600 ps at SS. The
stitch should keep flops of one clock gate next to each other, and the
tree should be balanced to a lower insertion delay.

3. Not run
==========

Detailed routing, fill, GDS, extraction and every layout, timing and deck
check of sign-off.
