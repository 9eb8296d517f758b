=================================================
Run a10: ECO stage on run a09's route, tree trials
=================================================

Run a10 has two parts. The ECO stage was run on run a09's routed database
five times, and none of its routes finished. Seven trials of the clock
tree stage were built on run a09's scanned placement, and the last of them
is now the tree of ``cts.tcl``.

1. ECO stage on run a09's route
===============================

Every attempt read run a09's ``8_route.odb`` and the SPEF that
``extract.tcl`` took from it (70 s), repaired timing on those parasitics
and routed the changed nets with 12 threads.

==========  ===================================  ======================================
Attempt     Stage script                         End
==========  ===================================  ======================================
1           script of commit e030e02: guides     DRT-1231 at 40% of the first pass,
            cleared, setup by flavor swaps,      on ``u_spill_rd.response_data[86]``'s
            hold repair, 1,695 nets routed       scan input; 46 GB
            again
2           also the wires of every net on a     same pin, same point; 9,172 nets
            cell within 2 um of a changed one    routed again, 10,176 markers at 30%
            (4,961 cells)
3           clock balance added (SS only)        stopped by a Tcl error: the script
                                                 changed while the session read it
4           guides kept, pin swaps left out,     DRT-1231 on the same pin; the retry
            only the changed pins' nets of a     inside the session read an empty log
            rewired cell, clock balance of
            ``eco_clock.tcl``
5           as 4, the route in a session of its  three routes, each stopped by
            own (``eco_route.tcl``), restarted   DRT-1231 on a new scan pin
            by the Makefile with the stopped     (``response_data[86]/SI``,
            pin's net torn up                    ``g_lane[7]...a_record[17]/SE``,
                                                 ``g_lane[5]...a_record[110]/SE``)
                                                 after 21 to 27 min each; stopped
==========  ===================================  ======================================

What the attempts showed:

- The setup repair's pin swaps (9 cells in attempt 1) moved nets between
  the inputs of cells whose wires stayed as they were. They are now left
  out (``-skip_pin_swap``), and a cell whose pins meet other nets after
  the repair has those nets routed again.
- The router works on the whole die in every attempt (30 to 46 GB, 4,477
  to 10,176 markers in its first pass), whether the guides are cleared or
  kept, and whatever number of nets has lost its wires.
- The pin that DRT-1231 names has an access point when ``pin_access``
  runs alone on the repaired database (every signal pin has one), and no
  changed cell stands beside the first one. The stop is therefore not a
  pin that the ECO blocked. Tearing up the named net lets the route pass
  that pin, but it then stops on another scan pin further on.
- The route did not finish, so no ECO database exists, and the ECO stage
  stays open. A route with every wire removed and the guides kept, which
  the sign-off command's closing notes report as a cure, would take about
  as long as a whole route (2 h 25 min).

The clock balance of ``eco_clock.tcl`` was measured on attempt 5's
repaired database before routing, on extracted parasitics for unchanged
nets and placement estimates for new ones: 2 delay buffers came out of
the refill gate's chain, and 309 of 2,119 leaf groups got 329 delay
buffers. The registers then spread from 576.1 to 637.4 ps at SS (61.3 ps,
from 94.0) and from 349.3 to 390.5 ps at FF on the early arrivals scaled
to late ones (41.2 ps, from 76.0 on the same measure). The repair then
found 1,802 setup and 844 hold endpoints, resized 430 cells (416 flavor
swaps) and inserted 1,005 hold buffers, which took setup from -85.9 to
-14.3 ps and hold from -44.3 to +2.0 ps on those parasitics. None of it
was routed.

2. Tree trials
==============

Each trial ran the tree part of ``cts.tcl`` (up to ``6_cts_tree.odb``) on
run a09's ``5_scan.odb`` with 3 threads, in a folder of its own. Figures
are clk_core register arrivals at SS on placement estimates, with the
clock wires estimated on M5 as in the stage; the SRAMs are left out.

=====  ==========================================  ======  ======  ======  ======  ===========
Trial  Change, on top of the trial before          Min     1st     Median  99th    Max
=====  ==========================================  ======  ======  ======  ======  ===========
a09    tree of run a09                             601.4   608.7   615.9   633.8   653.1
t1     SLVT gates and tree buffers                 521.0   525.5   535.7   552.6   586.6
t2     gate's delay capped by its 98th percentile  496.5   506.8   515.5   538.3   569.4
t3     SRAM chain grown at its tap                 496.5   506.8   515.4   538.2   569.4
t4     leaf delay behind a shared leaf, BUFx4      not kept: leaf groups up to 571.0
t5     as t4 with a BUFx12f                        491.4   506.8   515.1   537.5   569.4
t6     t3 and a BUFx4 at every SRAM tap            496.5   506.8   515.3   531.1   536.2
t7     t6 with a BUFx12f at every SRAM tap         496.5   506.8   515.4   531.2   537.3
=====  ==========================================  ======  ======  ======  ======  ===========

- t1: the tree builder's buffers, the root buffer and the gates in SLVT
  take about 80 ps off every arrival. The tree's own spread stays.
- t2: the gate pass raised each gate's mean to the latest gate's, so a
  gate whose subtree spreads widely, the refill gate in run a09, pushed its
  late leaves past every other register. Capping each gate's delay so that
  its 98th percentile stays below the highest group's 98th percentile
  takes 20 ps more off the median.
- t2 and t3 left bin 4's second-record registers 50 ps late. The trace
  showed bin 4's SRAM hung straight on the leaf net that also feeds that
  gate, so the SRAM's wire and pin slowed the gate after it had been
  balanced. t4 and t5 put the leaf passes' delay behind shared leaves
  instead, which did not move that group and were dropped.
- t6 puts a buffer beside every SRAM tap at once, so the tap's net sees
  one small input: the late group is gone, and the registers span 39.7 ps.
  Its BUFx4 drives the long wire to the SRAM too slowly: bins 4 and 5 led
  the registers by only 5.1 and -2.7 ps.
- t7 uses a BUFx12f there. Every SRAM leads by 33.8 to 70.9 ps at SS,
  within 30 to 90, and the registers span 40.8 ps, against 103.2 in run
  a09's tree (SRAMs left out: 51.7).

``cts.tcl`` now builds t7's tree. Its timing repair after the tree, and
``groute.tcl``'s, now give every hold buffer 60 ps of setup margin on the
placement estimate, because run a09's hold repair at global route took
setup from -27.7 to -110.1 ps. The stage then ran with 8 threads in the
project's build folder; section 3 gives its figures.

3. Tree and global route of the new tree
========================================

``make groute`` rebuilt the tree stage (23 min) and global route (43 min)
with 8 threads on run a09's ``5_scan.odb``, from the flow of commit
123d4b4. Detailed routing was not started.

The tree stage's summary against run a09's, at SS and FF on placement
estimates (the minimum latency is an SRAM's, and the port register figure
counts the SRAMs too)::

    a10  slow  clk_core  latency min  446.7 mean  516.8 max  537.3 ps
    a09  slow  clk_core  latency min  549.9 mean  617.8 max  653.1 ps
    a10  slow  setup wns   -28.9 ps, hold wns     5.0 ps, setup tns  -5380.7 ps
    a09  slow  setup wns   -54.0 ps, hold wns   -24.5 ps, setup tns -42693.0 ps
    a10  fast  setup wns   113.7 ps, hold wns     4.8 ps
    a09  fast  setup wns   109.9 ps, hold wns   -44.4 ps

Hold repair after the tree found 8,168 endpoints (a09: 10,457) and put in
13,503 buffers (13,620). The worst before repair, -61.4 ps, was a read
data register of the spill reader behind its AXI4 input port.

Global route, on its own parasitics::

    a10  before_repair setup wns   -80.1 ps, hold wns   -33.1 ps, setup tns -24940.1 ps, hold tns -4271.5 ps
    a10  after_repair  setup wns   -96.2 ps, hold wns   -98.7 ps, setup tns -24763.4 ps, hold tns  -851.3 ps
    a09  before_repair setup wns  -125.4 ps, hold wns   -76.3 ps, setup tns -89260.0 ps, hold tns -20398.9 ps
    a09  after_repair  setup wns  -110.1 ps, hold wns   -26.8 ps, setup tns -32287.5 ps, hold tns  -4679.9 ps

The slew repair put in 1,614 buffers, the hold repair 7,237 (a09:
10,209), and the design has 136,494 instances (139,817). There is no
overflow. Two misses stand out after repair:

- Hold: three scan inputs of refill registers miss by 89 to 99 ps at FF,
  and the rest by 13 ps or less. Their capture clock reads 479 ps at FF on
  global route parasitics, while the tree's placement estimate, which the
  hold repair reads, gives the refill registers the same arrival as every
  other register (520.6 ps at SS, both before and after global route). The
  refill gate's subtree is again the part of the tree whose wires the
  placement estimate reads worst, as on run a09's routed layout. Traced on
  ``7_groute.odb`` at SS, one net of that subtree, from its second buffer
  at the die's south edge (113.7, 4.3 um) to the delay buffers ahead of a
  leaf at (79.2, 43.2 um), takes 216 ps on global route parasitics against
  50 ps on the platform's own estimate: the tree builder put the refill
  subtree's first two levels at the south edge, away from the gate
  (118.4, 53.2 um) and from the leaves. The 256 refill registers lie
  around the spill reader's staging SRAM and bin 0's SRAM (x 70 to 160 um,
  y 11 to 58 um), so the centre of their cluster falls on the macros, the
  legalizer moves those buffers to the free rows below the SRAMs, and the
  wires from there run around the staging SRAM. A trial t8 of t7's tree
  with the tree builder's ``-obstruction_aware`` option, which is meant to
  keep its buffers off macros, gave the same balancing figures and the
  same places for those buffers (113.7, 3.8 and 97.4, 4.6 um), so it is
  not kept.
- Setup: the worst paths end on lane 0's hash-stage record registers
  (-96.2 ps) and bin 7's egress entry registers (-55.5 ps). Setup repair on
  global route parasitics had reached -44.2 ps before the hold repair and
  the route that follows it; the 60 ps setup margin of the hold repair on
  the placement estimate did not keep the global route figure.

Both are for the next run to take up at global route, before detailed
routing: hold repair that reads global route parasitics for the clock, and
the refill subtree's wires.
