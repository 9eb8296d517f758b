======================================================
Runs a18 and a19: closure RTL, new tree, global route
======================================================

1. RTL and synthesis
====================

Run a18 is the first synthesis of the closure RTL: the core reset tree of
36 local reset registers, reset terms only on control state, the ingress H
register and skid head loaded through their clock gates' enables, and the
refill reader without its issue cancel (commit 7432e40). The flat netlist
holds 90,078 cells against 93,998 in run a15, and 14,259.6 um2 of scan
cells against 14,686. The outline stays as frozen, so revision A's scan
netlist fills 43.38% of its core and revision B's would fill 47.30%.

The reset tree took the worst path of run a15 away. Run a17, with the reset
tree alone, showed the next one at placement: lane 1's ``h_valid`` through
the allocator to the grant, ``pop`` and a select on each of the 131 bits of
lane 2's H register, -84.1 ps on ideal clocks, most of it in the select's
fan-out buffers::

   _122544_/Y (BUFx2_ASAP7_75t_SL)     8   25.6 fF   648.3 ps
   _123112_/Y (AND2x2_ASAP7_75t_SL)    5            749.7 ps
   _123165_/Y, _123364_/Y (BUFx2)      10, 10       833.0 ps
   _123369_/Y (NAND2x1_ASAP7_75t_R)    1   10.7 fF  925.3 ps
   h_record[12] D                                   967.9 ps

``pop`` and ``head_hold`` now drive the enables of the H and skid head
clock gates instead, and the registers load on every gated edge. Placement
of run a18 read -31.5 ps (TNS -655.7 ps) against -84.1 ps (TNS -60,566.8
ps) for run a17.

2. Tree stage
=============

Runs a18 and a19 share run a18's placement and scan stitching; run a19 is
the tree stage of commit 6c1c5f0, which buffers the scan hop nets after the
chains are cut along the tree. In run a18 ``scan_in[15]`` reached its first
flop, an egress register at the east edge, through one unbuffered wire
(1,017.7 ps of slew, -112.0 ps at SS); in run a19 ``repair_design`` put 71
buffers on 32 such nets.

The own clock check (``scripts/check_clock.tcl``), run on the tree stage's
database with placement parasitics in place of an extraction, reads:

========  ==============  ==============  ==============  ==============
Corner    clk_core skew   insertion       clk_ring skew   SRAM leads
========  ==============  ==============  ==============  ==============
SS        34.0 ps         360.4 ps        23.5 ps         within 30-90
TT        32.4 ps         286.2 ps        17.9 ps         within 20-70
FF        39.1 ps         248.1 ps        15.3 ps         within 15-60
========  ==============  ==============  ==============  ==============

Run a15's routed tree read 68.9, 58.1 and 53.0 ps of skew and 501 ps of
insertion at SS on its extraction, so these figures are not yet the routed
ones.

The tree stage's own figures, with placement parasitics:

=====================================  ============  ============  ============
Figure                                 Run a15       Run a18       Run a19
=====================================  ============  ============  ============
clock gates, clones                    252, none     252, 119      252, 119
delay buffers in the tree              2,238         2,603         2,603
setup WNS at SS                        -28.9 ps      -112.0 ps     -5.0 ps
setup TNS at SS                        -5,380.7 ps   -189.6 ps     -9.3 ps
hold WNS at SS and FF                  +5.0, +4.8    +13.1, +2.7   +13.1, +2.7
hold buffers                           13,503        1,970         1,970
=====================================  ============  ============  ============

The hold buffers are all HB4xp67 delay cells, 104 on scan hops, 1,466 on
port inputs, none on SRAM pins and 400 on other paths. The port inputs
take one each: their minimum input delay is 0 at the registers' mean
arrival, and the register sits a few picoseconds off the mean. Of the
21,837 scan hops, 19,384 join two flops on one clock leaf.

Before repair, the worst setup paths of the tree stage ran from lane 1's
``h_valid`` to the enables of the H clock gates and their clones (-219.2
ps at ``g_lane[1].u_ingress.u_h_gate.u_icg_region4/ENA``). The gate's clock
arrives before the registers that it clocks (231 ps against 354 ps at SS
in run a19's worst path), so its enable has about 120 ps less than a
register's data. After repair the worst is lane 6's gate at -5.0 ps.

3. Global route of run a19
==========================

The global route stage (30 min on 8 threads) routed run a19's tree without
overflow (25.83% of the tracks, 1,528,448 um of wire) and repaired it:

==========================  ================  ================
Figure, global route        Before repair     After repair
==========================  ================  ================
setup WNS at SS             -99.7 ps          -58.0 ps
setup TNS at SS             -6,290.4 ps       -1,134.7 ps
hold WNS (SS and FF)        -31.0 ps          -30.1 ps
hold TNS                    -13,183.9 ps      -1,261.2 ps
==========================  ================  ================

The hold buffers after the stage are 3,523 (3,522 HB4xp67 and one BUFx2):
173 on scan hops, 2,083 on port inputs, none on SRAM pins and 1,267 on
other paths, against 20,989 in run a15. The own clock check, run on a new
global route of the stage's database, reads 57.0 ps of register skew and
378.9 ps of insertion at SS and 50.7 ps of skew at FF, which fails the
specification's 45 ps; every SRAM lead is within its limits. The routed
clock wires spread the registers more than the tree stage's estimate did
(39.1 ps at FF).

The worst setup paths after repair::

   u_spill_rd.u_staging.u_macro/addr_in[0]                  -58.0 ps
   g_bin[0].u_egress.g_entry[0].record[108]/D               -47.0 ps
   g_lane[1].u_ingress.u_h_gate.u_icg_region4/ENA           -37.9 ps

The first runs from the refill reader's drain pointer through three BUFx2
of fan-out to the refill staging SRAM's address, whose clock leads the
registers by about 68 ps at SS. The second is ``egr_ready``, 420 ps into
the cycle, through the select on every bit of the egress entries. The
third is lane 0's ``h_valid`` through the grant to the enable of lane 1's
H clock gate, whose clock arrives about 120 ps before the registers'.

The start condition for a detailed route (setup within -10 ps at SS, hold
met, skew within limits, all on global route parasitics) is not met, so
run a19 was not detail-routed. The next run takes the egress entries'
``egr_ready`` into their clock gates' enables, as the ingress does, runs
the leaf balancing again on global route parasitics, and repairs hold a
second time on them.

4. Run a20
==========

Run a20 synthesized the RTL with the egress entries loaded through their
clock gates' enables (commit 7d5d525) and ran the stages of commit 53c9c98
to the tree, then the global route stage of commit 69c90a8, which balances
the leaves again and repairs hold a second time on global route
parasitics. The egress change took the flat netlist from 90,078 to 86,234
cells and the scan netlist to 13,815.9 um2 (42.73% of the frozen core).
Placement read -5.4 ps on ideal clocks (TNS -33.2 ps), and the tree stage
met setup (+2.6 ps at SS) and hold (+11.0 ps at SS, +3.6 ps at FF) on
placement parasitics, with 2,222 hold buffers (86 on scan hops, 1,352 on
port inputs, 1 on an SRAM pin, 783 other). The chains cut along its tree
join two flops on one leaf at 19,437 of 21,837 hops, and that order is
committed.

Its global route stage failed twice before the third attempt. The first attempt
(commit 53c9c98) stopped in its first route after the leaf balancing::

   [ERROR GRT-0183] Net clk_delay_net21886: heap underflow during 3D maze routing.
   [ERROR EST-0104] inconsistent parasitics state

The tree builder's non-default rules, double spacing on 1,855 clock nets,
are now taken off before the stage routes (commit ca4dff9). The second
attempt ran to its end, but failed ``check_placement`` on 29 overlaps,
because the delay buffers of the last balancing pass were held in place
before they were legalized; it wrote no database. Its log gave the
balancing and the hold repair::

   groute: leaf balancing, 2223 groups from 298.1 to 403.2 ps, target 398.5 ps, 2271 delay buffers added
   groute: leaf balancing, 2223 groups from 382.1 to 426.2 ps, target 398.5 ps, 54 delay buffers added
   groute: hold buffers by class: scan 171, port 2105, sram 206, other 4234
   groute: hold buffers by class after the second pass: scan 177, port 2106, sram 206, other 4278

So on global route parasitics the leaves spread over 105 ps at SS, and
bringing them to the 98th percentile took 2,325 delay buffers and about
40 ps of insertion. It also doubled the hold buffers against run a19
(6,767 against 3,523), most of them on paths between registers.
Before any repair the stage read -27.0 ps of setup at SS, on lane 5's
``h_valid``, against -99.7 ps in run a19, so the egress change removed the
``egr_ready`` paths from the top.

The third attempt (commit 69c90a8) wrote its database, with no overflow:

==========================  ================  ================
Figure, global route        Before repair     After repair
==========================  ================  ================
setup WNS at SS             -28.0 ps          -75.0 ps
setup TNS at SS             -1,064.0 ps       -2,932.6 ps
hold WNS (SS and FF)        -14.6 ps          -8.8 ps
hold TNS                    -358.5 ps         -68.2 ps
==========================  ================  ================

"Before repair" is read before the leaf balancing. The own clock check on
a new global route of its database reads 42.7 ps of register skew and
403.1 ps of insertion at SS, and 56.9 ps of skew at FF, which fails the
45 ps limit, and bins 0 and 1's SRAMs now run 9.5 and 4.7 ps behind the
registers at SS instead of ahead, which fails their lead. The worst setup
paths after repair end on the enables of the egress entries' clock gates
(-75.0 ps at ``g_bin[1].u_egress.g_entry[2].u_gate.u_icg/ENA``), whose
clock arrives before the leaves that the balancing delayed. The hold
buffers are 6,735 (182 on scan hops, 2,105 on port inputs, 207 on SRAM
pins, 4,241 other).

The leaf balancing on global route parasitics therefore made setup, the
skew at FF, the SRAM leads and the hold buffers worse, and it is taken out
of the global route stage again. The second hold pass stays: it took hold
from -30.1 ps (run a19) to -8.8 ps. The stage as committed, run a19's with
the second hold pass, has not run on the egress change yet.
