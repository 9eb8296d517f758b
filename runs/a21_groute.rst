=====================================================================
Runs a21 to a25: hold cells, delay hoisting and long clock nets
=====================================================================

All five runs start from run a20's placement and scan stitching (RTL of
commit 7d5d525, the closure RTL with the egress change), run on 8 threads,
and are judged at global route against the start condition for a detailed
route: setup within -10 ps at SS, hold met at SS and FF, and the clock
within the specification's skew limits, all on global route parasitics.
Clock figures come from the own clock check run on a new global route of
each stage's database, one corner per session.

1. Run a21: the committed global route stage
============================================

Run a21 ran the global route stage of commit fea7c59 (run a19's stage with
the second hold pass on global route parasitics, without run a20's leaf
balancing) on run a20's tree stage database. It took 1,370 s.

==========================  ================  ================
Figure, global route        Before repair     After repair
==========================  ================  ================
setup WNS at SS             -39.9 ps          -73.9 ps
setup TNS at SS             -1,043.9 ps       -4,091.1 ps
hold WNS (SS and FF)        -20.0 ps          -3.5 ps
hold TNS                    -787.3 ps         -8.2 ps
==========================  ================  ================

The setup repair alone took setup from -54.2 to +5.7 ps. The hold passes
after it took setup to -73.9 ps: the hold buffers are 4,886 HB4xp67 (160
on scan hops, 2,272 on port inputs, one on an SRAM pin, 2,453 other), and
they sit on the worst setup paths::

   egr_ready[0] (in)                     420.0 ps input delay
   input9604/Y (BUFx4_ASAP7_75t_L)        39.4 ps
   hold22850/Y (HB4xp67_ASAP7_75t_R)     149.2 ps   (fan-out 3, 4.2 fF)
   ... NAND2, INV, OR3, OA21, NOR2
   g_bin[0].u_egress.g_entry[2].u_gate.u_icg/ENA        -56.4 ps

   u_spill_rd.issue_valid to issue_hot[0], with hold22447/Y
   (HB4xp67_ASAP7_75t_R, 93.0 ps) in the middle               -38.2 ps

(Both read on a new global route of the stage's database.) The port inputs
need their hold buffer because their minimum input delay is 0 at the
registers' mean arrival, which the specification's port budgets fix; the
repair put it ahead of logic that the same input also drives into long
paths, and HB4xp67 gave 149 ps at SS where at most 20 ps of hold was
missing at FF.

The own clock check on the stage's database:

=======  =================  ===========  ==============================
Corner   clk_core skew      insertion    SRAM lead, worst
=======  =================  ===========  ==============================
SS       55.2 ps (max 80)   399.4 ps     bin 3, 39.5 ps (30 to 90)
FF       66.6 ps (max 45)   279.5 ps     bin 3, 5.7 ps (15 to 60): FAIL
=======  =================  ===========  ==============================

Mean arrival by leaf, against the mean of all registers, gives the cause
of the skew at FF. The earliest leaves are ungated ones (``clkbuf_leaf_61
_clk_core_regs``: -27.5 ps at SS, -36.0 ps at FF) and the latest are the
read word registers of bin 2 (+5.2 ps at SS, +28.3 ps at FF). Their clock
paths, read at both corners::

   stage                                   SS        FF      ratio
   clkbuf_0_clk_core (171.6 um of sinks)   56.6 ps   45.5 ps   1.24
   clkbuf_2_2_0_clk_core                   47.5 ps   37.3 ps   1.27
   clkbuf_leaf_60_clk_core                 91.3 ps   80.2 ps   1.14
   clk_delay (BUFx2_ASAP7_75t_L), each     20 ps     11 ps     1.8

The tree builder's trunk nets spread their sinks over up to 200 um (HPWL),
so their stages are mostly wire, which hardly changes from SS to FF, while
the delay buffers that bring the other branches up to them at SS halve at
FF. Of 6,076 clock nets, 29 spread over more than 80 um.

2. Run a22: delay above the gates, setup margin after the tree
==============================================================

Run a22 (tree stage and global route rerun) moves the delay that every leaf
below a clock gate needs ahead of the gate, and repairs setup after the
tree with 25 ps in hand. In run a20's tree stage each of the 16 leaves
below lane 5's H gate had a BUFx2 of its own, and the gate's clock stood
96 ps ahead of its registers (81 to 110 ps for most gates, trial script on
the tree stage's database). The leaf passes then added 478 delay buffers
instead of 1,265, and the tree stage met setup (+9.2 ps) and hold (+12.4 ps
at SS, +4.2 ps at FF) on placement parasitics.

At global route run a22 read -33.9 ps before repair and -65.9 ps after,
with hold at -11.6 ps and 5,095 hold buffers (5,058 HB4xp67 and 37 BUFx2).
The worst paths were again port inputs with an HB4xp67 on them:
``egr_ready[0]`` to the egress gate's enable (-65.9 ps) and ``axi_wready``
to the enables of the write data registers (-32.1 ps).

3. Run a23: the smallest delay cell only
========================================

Run a23 allows only HB1xp67 for hold repair (12 to 22 ps at FF, 22 to 48
ps at SS). At global route it read -28.5 ps before repair and -21.6 ps
after, with hold at -4.6 ps, but with 10,377 hold buffers (10,341 HB1xp67;
283 on scan hops, 5,268 on port inputs, 256 on SRAM pins, 4,570 other),
two and a half on each port input. The worst setup path is no longer a
hold buffer but clock skew across the die: bin 2's ``word_freed`` to the
allocator's ``spill_ok[2]`` (-21.6 ps), whose launch clock comes 58 ps
after its capture clock, through ``clkbuf_3_5__f_clk_core_regs`` (12 sinks
over 195 um) against ``clkbuf_3_4__f_clk_core_regs``.

4. Run a24: long clock nets split
=================================

Run a24 adds ``repair_clock_nets -max_wire_length 80`` after the root
buffer, ahead of the balancing, which put 20 buffers into 11 nets. At
global route it read -48.1 ps before repair and -18.7 ps after, and met
hold (+1.3 ps), with 8,036 hold buffers (8,000 HB1xp67; 198 on scan hops,
5,408 on port inputs, 91 on SRAM pins, 2,303 other). Against run a23 the
hold buffers on paths between registers fell from 4,570 to 2,303. The worst
setup path is the refill data from ``u_spill_rd.refill_bin[0]`` to bin 7's
SRAM write data (-18.7 ps), across the die through nine wire buffers, into
an SRAM clocked 85 ps ahead of that register.

=======  =================  ===========  ====================
Corner   clk_core skew      insertion    SRAM leads
=======  =================  ===========  ====================
SS       66.5 ps (max 80)   381.4 ps     all within limits
FF       51.5 ps (max 45)   256.4 ps     all within limits
=======  =================  ===========  ====================

5. Run a25: delay hoisted up the tree
=====================================

Run a25 generalizes run a22's step: after each balancing pass the delay
that every group below one clock cell needs goes ahead of that cell, as
high in the tree as it is common, and each group keeps the rest
(``hoist_delays`` in flow/scripts/clock_cells.tcl; a trial on run a24's
tree found every path's sum unchanged). The tree then took 843 delay
buffers instead of 1,771, since the ungated leaves' common chain now sits
once above ``clkbuf_regs_0_clk_core``. It also frees HB2xp67 beside
HB1xp67.

At global route it read -45.0 ps before repair and -34.6 ps after, with
hold at -4.3 ps and 5,349 HB2xp67 (114 on scan hops, 3,823 on port inputs,
none on SRAM pins, 1,412 other). The worst path is again ``egr_ready[1]``
to an egress gate's enable, through two HB2xp67 (56.6 and 80.9 ps at SS):
the hold repair on placement parasitics put them there while requiring 60
ps of setup slack, and the path had 103 ps without them on the global
route.

=======  =================  ===========  ===============================
Corner   clk_core skew      insertion    SRAM lead, worst
=======  =================  ===========  ===============================
SS       61.6 ps (max 80)   398.1 ps     within limits
FF       51.3 ps (max 45)   265.3 ps     bin 2, 2.8 ps (15 to 60): FAIL
=======  =================  ===========  ===============================

By leaf, the latest groups at SS are ungated leaves at +38 ps that read
-10 to +2 ps at FF. The branch from ``clkbuf_3_4__f_clk_core_regs`` (15
sinks) to the first delay buffer of one of them took 71.8 ps at SS and
24.4 ps at FF. In a session with both corners loaded, the register of
that leaf read 251.7 ps as its earliest arrival, while a session of FF
alone gives 254.2 ps latest, or about 230 ps earliest once the 5% derates
are taken out and put back; another register read 8.5 ps below its
one-corner figure. The flow's two-corner sessions therefore misjudge the
fast corner's clock by up to 22 ps on such branches, and the clock figures
of these records come from one-corner sessions only.

6. Runs a26 to a28: setup margin of the hold repair, shorter clock wires
========================================================================

Runs a26 to a28 keep run a25's tree and require 100 ps of setup slack,
instead of 60, of each hold buffer in the repairs on placement parasitics.
That margin changed nothing in the tree stage (the same 3,461 HB2xp67 in
run a28 as in run a25), so the estimate's setup slack there is over 100 ps
on the paths that get them.

=====  ==========================  ==========  ==========  ============  =========
Run    Change against run a25      Setup WNS   Hold WNS    Hold buffers  clk_core
                                   (GR, SS)    (GR)                      skew SS/FF
=====  ==========================  ==========  ==========  ============  =========
a26    clock nets split at 40 um   -2.1 ps     +0.7 ps     4,769         94.8 /
                                                                         72.9 ps
a27    a26 with HB1xp67 only       -11.0 ps    -4.6 ps     6,779         \-
a28    clock nets split at 80 um   -18.9 ps    -7.0 ps     5,365         \-
=====  ==========================  ==========  ==========  ============  =========

At 40 um, ``repair_clock_nets`` put 122 buffers into 43 nets, and the
insertion delay at SS rose from 398.1 ps (run a25) to 513.2 ps. Its global
route met setup and hold, but register skew read 94.8 ps at SS (limit 80),
78.3 ps at TT (limit 60) and 72.9 ps at FF (limit 45), so the split goes
back to 80 um. Run a28's worst setup path is lane 7's H gate enable (-18.9
ps) and its worst hold a scan input at SS (-7.0 ps).

7. Run a29: wide clock fan-out buffers cloned
=============================================

Run a29 splits the tree builder's wide fan-out nets by cloning their
driver, as the clock gates are cloned: each ``clkbuf_*`` buffer whose
loads spread over more than 60 um (width plus height) gets a clone for
each part, driven from the same net and placed at the part's centre (69
clones). The clock nets are then split at 80 um as in run a24. The
insertion delay on placement parasitics rose from 376.7 ps (run a25) to
403.7 ps at SS, and the tree stage met setup (+21.6 ps) and hold.

Read on the tree stage's database after a global route, in sessions of one
corner, the leaves' mean arrivals now spread over 52.4 ps at SS and 42.0
ps at FF (run a25: 47.9 and 48.8 ps), and the latest leaves at FF (+23 ps)
are also the latest at SS (+20 ps), where before they had read +29 ps at FF
and -3 ps at SS. So the clones took away the long branches whose delay
differed between the corners.

The global route stage read -44.4 ps before repair and -26.2 ps after, and
hold missed by 19.2 ps at FF, with 5,250 HB2xp67 (127 on scan hops, 3,284
on port inputs, 126 on SRAM pins, 1,713 other). The worst setup paths are
bin 5's read credit registers (-26.2 ps) and lane 1's H gate enable (-20.6
ps). The hold miss is a scan hop within the allocator
(``u_alloc.g_state[4].occupancy[0]`` to ``select[66]/SI``), whose two clocks
part at the top of the ungated tree and arrive 67 ps apart at FF; one of
them passes a clock wire whose stage took 58.7 ps at FF. The stage's last
hold pass had ended with +2.0 ps; the whole new global route after it
moved the clock nets and undid it.

8. Runs a30 and a31: leaf trim at SS and FF, incremental routes
===============================================================

Both runs start from run a29's tree stage database (scan chain order of
run a29's tree stage, committed in ``flow/scan_chains.txt``) and add the
leaf trim: ``flow/scripts/leaf_offsets.tcl`` reads each leaf's mean clock
arrival against all registers' mean on a global route of the tree stage's
database, in one session at SS and one at FF side by side (175 to 178 s
each, 2.8 GB), and the global route stage gives one BUFx2 to each leaf
more than 12 ps early at FF that stays within 30 ps of the mean at SS, and
takes a delay buffer away above leaves more than 18 ps late at FF where
every register below it is on such leaves. It added 89 buffers; none of
the 20 late leaves had a delay buffer of its own to lose, since the
hoisting had put their delay on shared branches. The first attempt of run
a30 inserted them after the first global route and stopped with signal 8
in the legalizer (``dpl::Opendp::pointOffMacro`` under ``insert_buffer``);
the trim now comes ahead of the first route.

Run a30 routes every net again after each repair, as before. Run a31 routes
only the nets that each repair changed or moved (``global_route
-start_incremental`` and ``-end_incremental``, as the flow's own global
route stage does), so that the clock nets keep their routes through the
repairs; its stage took 1,509 s against 1,769 s.

==========================  ===========  ===========  ===========
Figure, global route        Before       Run a30      Run a31
                            repair       after        after
==========================  ===========  ===========  ===========
setup WNS at SS             -32.0 ps     -9.2 ps      +4.5 ps
setup TNS at SS             -1,960.0 ps  -143.6 ps    0
hold WNS (SS and FF)        -23.4 ps     -1.8 ps      +2.0 ps
hold buffers (HB2xp67)      \-           5,003        5,506
instances                   \-           113,528      114,033
==========================  ===========  ===========  ===========

Run a31's hold buffers are 134 on scan hops, 3,532 on port inputs, 126 on
SRAM pins and 1,714 on other paths. No overflow remains (25.36% of the
tracks). Its worst setup endpoints are ``scan_out[9]`` (+4.5 ps) and bin
7's SRAM write data (+5.2 ps); its worst hold endpoints are a skid head
register at FF (+2.0 ps) and a spill writer intake register at SS (+5.6
ps).

The own clock check, on a new global route of run a31's database, one
corner per session:

=======  =================  ===========  ====================
Corner   clk_core skew      insertion    SRAM leads
=======  =================  ===========  ====================
SS       45.9 ps (max 80)   427.1 ps     all ten within
TT       52.8 ps (max 60)   331.6 ps     all ten within
FF       49.2 ps (max 45)   278.7 ps     all ten within
=======  =================  ===========  ====================

The leaves now read alike at both corners: the earliest are bin 4's
egress entries (-22 ps at FF, -21 ps at SS) and the latest lane 1's A
register (+25 ps at FF, +20 ps at SS). The leaf trim had read bin 4's
entry 2 leaves at -11.6 to -15.8 ps at FF on the tree stage's database;
after the repairs and a new route they read about 10 ps earlier. The
clock wires' global routes move with the congestion that the repairs
bring, so the check's new global route does not see exactly the routes
that the stage leaves to the detailed router, and skew read on global
route parasitics carries about 10 ps of that spread.

9. Run a32: a tighter leaf trim
===============================

Run a32 is run a31 with the trim's limits at 6 ps early and 14 ps late at
FF instead of 12 and 18. It gave a delay buffer to 391 leaves and took 2
away, and met setup (+5.4 ps) and hold (+1.9 ps) with 5,019 hold buffers,
in 1,119 s. On a new global route its skew read 64.4 ps at SS, 50.4 ps at
TT and 58.1 ps at FF, worse than run a31's, so the limits stay at 12 and
18 ps: the leaves' arrivals on one global route against another spread by
about 10 ps, and a finer trim follows that spread rather than the tree.

10. Run a33: a second leaf trim after the repairs
=================================================

Run a33 ran run a31's stage with a second leaf trim after the repairs: the
stage wrote its database and its own global routes
(``write_global_route_segments``), read each leaf's arrival on those
routes in a one-corner session at SS and at FF (``read_global_route_segments``
gave the same arrivals as the routes it was written from, to the
picosecond, in a trial on run a31's database), and trimmed once more. Its
first attempt stopped in the trim with EST-0104 (inconsistent parasitics
state), because the estimator does not follow a clock buffer removed from
the database while it holds global route parasitics; estimating again
from placement between the removals and the insertions served in a trial.
The second attempt gave 127 leaves a delay buffer and removed one, and
then stopped in the incremental route of the new nets::

   [ERROR GRT-0183] Net clk_trim_net23379: heap underflow during 3D maze routing.

which is the error that run a20's first attempt met on a new delay
buffer's net, there traced to the tree builder's non-default rules on the
clock nets. Run a33 wrote no database after 1,355 s, and its scripts are
not committed; the committed stage is run a31's.

11. Where the start condition stands
====================================

Run a31 meets setup (+4.5 ps) and hold (+2.0 ps) on global route
parasitics without overflow, and clock skew at SS and TT with the SRAM
leads, but not skew at FF (49.2 ps against 45). It has not been routed in
detail. The next step is the second leaf trim of run a33 with the
clock nets' non-default rules taken off ahead of its incremental route,
and then the detailed route at 8 threads.
