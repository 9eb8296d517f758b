=====================================================
Run a17: replanned clock tree and the core reset tree
=====================================================

1. Tree trials c1 to c9
=======================

The trials built only the clock tree on scratch copies of run a15's scanned
placement (``5_scan.odb``, three or four threads each), with the SRAM clocks taken off and the gates sized to ICGx4 as in the tree
stage, and read the register clock arrivals at SS and FF on placement
parasitics. The first tree of runs a09 to a15 reached 517 ps of mean
insertion at SS once balanced to its latest group, 380 to 517 ps before.

=====  ===========================================  ======  ======  ======
Trial  Change                                       Min     Mean    Max
=====  ===========================================  ======  ======  ======
c6     stock tree, no clones                        373.1   448.6   517.3
c1     gates cloned within 60 um, at their centre   355.9   413.5   459.0
c3     c1, clusters of 30 within 60 um, BUFx24      402.8   445.4   487.6
c4     c1, buffers 100 um apart                     341.6   398.8   460.2
c4     without the builder's delay buffers          288.2   364.9   409.6
c7     c4 without them, clk_core pin at the centre  233.6   309.9   351.6
c8     c7, clusters of 16 within 40 um, BUFx24      225.8   326.2   379.5
c9     c7, clones within 40 um                      231.9   310.3   371.1
=====  ===========================================  ======  ======  ======

Times are register clock arrivals at SS in ps, SRAMs included.
``-balance_levels`` changed nothing (c2 equals c1).

The clock path of the latest register of c1 showed where the time went::

   clk_core_root (north pin, x = 56 um)          27 ps
   wire15555, wire15554 (repeaters to x = 115)   94 ps
   clkbuf_0_clk_core (163, 96)                  153 ps
   two tree levels, leaf                        306 ps
   delaybuf_46 to delaybuf_44                   384 ps
   ICG, two levels below it                     448 ps

The tree builder treats the 310 clk_core clock gates as macro sinks on a
tree of its own, separate from the 1,417 ungated registers, and delays the
gate tree to the register tree's latency, which leaves out the gates' own
subtrees. Every gated register then came about 60 ps after the ungated
ones, and the builder's 84 delay buffers (``delaybuf_*``) set the latest
group. From the ring pins the trunk took 153 ps to reach the root.

The tree stage (``flow/scripts/cts.tcl``) therefore clones and centres the
gates (c1), spaces the trunk buffers 100 um apart (c4), removes the
builder's delay buffers on clk_core and lets its own balancing delay the
ungated registers instead (c4, second line), and the floorplan puts the
clk_core pin above the die's centre (c7). clk_ring keeps its delay buffers,
since nothing balances it later: without them its registers spread from
132 to 232 ps (trial t16).

2. Trial t16
============

The whole new tree stage on run a15's scanned placement, with its pin
moved to the centre (``x_cts/run1``):

====================================  =================  =================
Figure at the tree stage              Run a15            Trial t16
====================================  =================  =================
clk_core mean insertion, SS           516.8 ps           348.5 ps
clk_core registers, SS                446.7 to 537.3 ps  279.6 to 367.0 ps
clk_core registers, FF                268.0 to 324.3 ps  168.5 to 229.3 ps
delay buffers in the tree             2,238              2,087
hold buffers                          13,503             2,028 (HB4xp67)
hold WNS, SS and FF                   +5.0 and +4.8 ps   +18.2 and +2.9 ps
setup WNS at SS                       -28.9 ps           -47.0 ps
====================================  =================  =================

The earliest registers are the SRAMs, which lead by 29 to 69 ps by design.
Of the 21,801 scan hops, 19,377 now join two flops on one clock leaf. The
hold buffers are 75 on scan hops, 1,414 on port inputs and 539 on other
paths, with none on SRAM pins. The worst setup path ran from ``egr_ready``
to an egress entry register. The first attempt stopped in the scan chain
cut (``no scan flop behind scan_in[1]``), because the ends of each chain
were looked up after earlier chains had moved their hops; they are now
found before any hop moves.
