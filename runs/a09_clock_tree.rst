==================================================
Run a09: clock tree legalized while it is balanced
==================================================

1. Cause
========

Run a08 ended with 217 ps of clock skew at SS against the specification's
80 ps. Its clock arrivals were read three times, on the same registers:
after the tree and its balancing (``6_cts_tree.odb``), after timing repair
(``6_cts.odb``) and on the routed and extracted layout. The table gives the
spread of the 20,010 clk_core register arrivals at SS.

=======================  ==========  ==========  ==========  ==========
Database                 Min         1st pct.    99th pct.   Max
=======================  ==========  ==========  ==========  ==========
a08 tree, balanced       576.2 ps    629.8 ps    654.0 ps    685.2 ps
a08 after repair         577.4 ps    617.8 ps    740.3 ps    765.0 ps
a08 routed, extracted    544.0 ps    600.5 ps    709.2 ps    760.8 ps
=======================  ==========  ==========  ==========  ==========

The tree was balanced before any legalization. The delay buffers of one
balancing point are inserted on top of each other, and the legalization
after hold repair (14,607 buffers) spread them and the clock gates apart.
The refill gate's delay chain then drove 8 fF wires, its ICGx1 drove its
subtree at 173 ps of slew, and the 256 refill registers arrived 104 ps
later than in the balanced tree. The routed layout kept that spread: the
routed arrivals lie within 26 ps of the repaired database's for 90% of
the registers.

2. Fix
======

``cts.tcl`` now legalizes the placement at the start of every balancing
pass, so that each pass measures the delay of legal buffers. Every clock
gate is an ICGx4 before the tree is built. The clock cells (buffers,
inverters, delay buffers and gates, 7,304 of them) are set FIRM once the
tree stands, so that the legalization after timing repair moves no clock
cell, and ``groute.tcl`` releases them before it writes its database.

A first trial of this run (a09a) legalized only once, after the last
balancing pass. Its tree spread from 546.4 to 720.5 ps (99th percentile
695.0 ps), because the refill gate's chain was legalized after it had been
balanced. The second trial legalizes before every pass, which gives the
tree of run a09:

=======================  ==========  ==========  ==========  ==========
Database                 Min         1st pct.    99th pct.   Max
=======================  ==========  ==========  ==========  ==========
a09a tree                546.4 ps    604.2 ps    695.0 ps    720.5 ps
a09 tree                 549.9 ps    608.6 ps    633.8 ps    653.1 ps
=======================  ==========  ==========  ==========  ==========

The tree of run a09 was built by the committed ``cts.tcl`` up to its
``6_cts_tree.odb`` in a trial folder. The rest of the script (timing repair,
legalization, reports) then ran on that database in a session of its own,
with the same settings and 8 threads, and the stage's input stamp was
renewed. ``make cts`` runs the two parts in one session.

3. Result after the tree
========================

The stage's summary (``6_cts_summary.rpt``) reads, at SS and FF on
placement parasitics::

    slow  clk_core  latency min  549.9 mean  617.8 max  653.1 ps, 5904 port registers within  44.9 ps
    fast  clk_core  latency min  310.4 mean  339.6 max  371.3 ps, 5904 port registers within  29.2 ps
    slow  setup wns   -54.0 ps, hold wns   -24.5 ps
    fast  setup wns   109.9 ps, hold wns   -44.4 ps

Hold repair still found 10,457 endpoints and inserted 13,620 buffers, so
most hold misses do not come from the spread of the tree. They are scan
hops and port inputs between registers whose clock paths part near the
root: with 5% derates on about 600 ps of insertion, such a pair loses up
to 60 ps of hold margin, which the reconvergence credit does not return.
A shallower tree, or chains reordered by leaf, would remove them. Neither
is done here, since the chain order is committed and revision B reuses
it.

The SRAM clock taps did not reach their target. Bin 2's SRAM is clocked
16.9 ps and bin 1's 30.3 ps ahead of the registers' mean, against the 60
ps that the script aims for, because the chain buffer that each tap
places half way to the SRAM drives a long wire. A trial that tried each
tap's wire before keeping it changed neither figure and was not kept.

4. Global route
===============

``groute.tcl`` now repairs slew and capacitance with a 20% margin, setup
on global route parasitics, and then hold on placement parasitics, routing
every net again after each step. The repairs inserted 1,593 buffers for
slew (826 nets) and 10,209 for hold, and the route kept no overflow. The
stage's summary, on global route parasitics at SS and FF, reads::

    before_repair setup wns  -125.4 ps, hold wns   -76.3 ps, setup tns  -89260.0 ps, hold tns  -20398.9 ps
    after_repair  setup wns  -110.1 ps, hold wns   -26.8 ps, setup tns  -32287.5 ps, hold tns   -4679.9 ps
    instances 139817

Setup had reached -27.7 ps before the hold repair. The hold buffers then
cost it 80 ps: the worst paths now end on the AXI4 error counters of the
configuration bridge, whose increment passes eight hold buffers that were
put on the error event's net for the counter's low bit::

    u_cfg_cdc.g_counter[1].axierr_count[31]$_SDFF_PP0_/D  -110.09 (VIOLATED)

Placement parasitics read that path at -34.2 ps, so the hold repair saw
room where the route had none. The hold repair needs a setup margin of
the size of that difference, or global route parasitics, before the next
run.

5. Detailed route and final views
=================================

``make route`` routed the global route database on 12 threads in 2 h 23
min (peak 47.8 GB) and ended with no violation after 18 iterations. The
first iteration left 56,374 violations (27 min), the second 13,043. Wire
length is 1,339,547 um (M2 234,857, M3 374,090, M4 319,932, M5 163,630,
M6 193,833, M7 53,201) with 1,527,959 vias.

The ECO stage was not run. The finish stage read the routed database, as
in run a08::

    FINISH_INPUT=build/icicle_hrr_a/8_route.odb openroad ... flow/scripts/finish.tcl

Its timing summary stopped once more after every view had been written,
because ``find_timing_paths`` returns one path for each group. It now takes
the worst of them, and the stage was run again in full (4 min). On the
extracted layout, at SS and FF, it reads::

    slow  setup wns   -85.9 ps, hold wns   -44.3 ps
    fast  setup wns   141.4 ps, hold wns   -39.2 ps
    setup tns -28555.0 ps, hold tns -3408.3 ps

Against run a08 (sign-off's figures), hold improved from -132.2 to -44.3
ps at SS and from -105.0 to -39.2 ps at FF, and setup fell from -56.9 to
-85.9 ps, for the reason given in section 4. No ``signoff run`` has read
these views.

6. Own checks on the final views
================================

``make check-clock check-final check-final-selftest`` read the final
database and SPEF:

======================  ==============  ==============  ==============
Figure                  SS              TT              FF
======================  ==============  ==============  ==============
clk_core skew           125.6 ps        104.6 ps        90.9 ps
  a08                   216.9 ps        160.9 ps        130.6 ps
  limit                 80 ps           60 ps           45 ps
clk_core insertion      600.3 ps        458.8 ps        379.8 ps
clk_ring skew           35.5 ps         28.4 ps         24.5 ps
======================  ==============  ==============  ==============

Skew fell by 91 ps at SS and still fails at every corner. The SRAM clock
leads fail for bin 1 at SS (25.0 ps against 30) and for bins 4 and 7 at FF
(7.1 and 10.6 ps against 15). Utilization is 44.00% and the SLVT share
10.45% of 132,303 cells.

The floorplan check first failed on the scan chains (chains 5 and 6 traced
to 91 and 770 flops). Its search for the next scan input stopped after 64
nets, and the hold buffers on the scan hops made some hops longer. With a
bound of 1,024 nets every chain traces to 1,250 flops (1,801 on clk_ring),
and the self-test with a cut chain still fails as it must (21,225 of
21,801 flops traced). The scan shift simulation was not run on this
netlist.

7. Not run
==========

The ECO stage, ``signoff run`` and the scan shift and reset simulations on
the a09 netlist. The hold repair before routing must keep a setup margin
before the next route, and the tree must be shallower to bring the hold
buffers down (section 3).
