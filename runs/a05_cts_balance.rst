=============================================================
Run a05: clock tree balanced by leaf, trial on the a04 netlist
=============================================================

1. Cause
========

After run a03 the clk_core registers arrived between 535 and 654 ps at SS,
although every clock gate's group had been delayed to the latest group. The
spread was inside the groups, from leaf to leaf. It gave 10,964 hold
endpoints and left the port registers 51 ps from the mean arrival.

2. Fix
======

``cts.tcl`` now balances in two levels. Each clock gate is first delayed to
the latest gate, as before. Each leaf buffer is then delayed to the 98th
percentile of the leaf means, in two passes with one target. The run was
made on a copy of the placed and stitched database of run a04, which is bit
for bit the one that ``make stitch`` builds from the committed sources.

3. Result
=========

The table gives the tree before timing repair, at SS.

====================================  ============  ============
Figure                                a03           a05
====================================  ============  ============
Gate groups, mean arrival             460 to 610    597 to 632
Leaf groups, mean arrival             not measured  615 to 661
Delay buffers in the tree             1,261         3,709
SRAM clock lead on the mean           38 to 61 ps   12 to 69 ps
====================================  ============  ============

The second leaf pass of this trial took a new percentile as its target,
which had moved 12 ps later, and added 1,508 buffers. The script now keeps
the first pass's target (2,299 buffers in run a06). One bin SRAM was only
12 ps ahead of the registers because its tap was too late once its wire was
counted. Taps must now be 50 ps ahead of the target instead of 30.

After timing repair the figures were far from the tree's::

    slow  clk_core  latency min  581.7 mean  657.0 max  775.9 ps, 5904 port registers within  45.3 ps
    slow  setup wns   -52.6 ps, hold wns  -114.4 ps
    fast  setup wns   108.1 ps, hold wns   -78.5 ps
    [INFO RSZ-0032] Inserted 15257 hold buffers.

The worst hold path is a scan hop from the spill writer to the refill
reader, whose registers are clocked 200 ps later. The refill gate is an
ICGx1 that drives its subtree with a 182 ps slew and 96 ps of delay, and
its leaf runs 80 ps on a long wire. Half of the hold endpoints before
repair are scan inputs (4,486 of 8,757), a quarter are ingress and AXI4
read data inputs (2,304), and the rest are register and SRAM data inputs.

The sign-off checks equiv, crossings and rtl were run early on this tree
database. Equivalence and crossings pass. The netlist first could not be
read, because ``insert_buffer`` gave a clock buffer and a net the same name
(``clk_core_root15559``). Every ``insert_buffer`` now names its nets apart
from its cells. The structure check asked for reasons for 24 constant AXI4
outputs and 3 unread AXI4 inputs, which ``signoff/icicle_hrr_a.toml`` now
lists.

4. Open
=======

Clock gates with large fanout should be upsized before the tree, and the
scan chains should be reordered by leaf after it, so that fewer scan hops
need hold buffers. Neither is done in run a06.
