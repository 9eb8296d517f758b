=====================================================
Run a15: ECO route of run a13's repair and sign-off
=====================================================

Run a15 ran ``make eco`` and then ``make signoff`` with the flow of commit
0f27a7d (stage scripts as in commit e5046cb; the Makefile's finish stage
reads the ECO route's database) on
run a13's repaired database (``8_eco_placed.odb``), on 12 threads for the
route. The finish stage read the route's database with the one marker
that its capped route left (section 2). Report excerpts are in
``runs/a15_reports.txt``.

1. Route
========

``eco_route.tcl`` removed the wires of 129,822 nets and routed the whole
layout from its guides. The markers after each pass
are those of run a14, pass for pass, as a route at a fixed thread count
repeats; the passes took longer, with the machine swapping at the route's
peak of 47.8 GB:

==========  ================  ==============
Pass        Markers           Pass time
==========  ================  ==============
0           60,401            34 min 57 s
1           16,016            48 min 04 s
2           14,454            40 min 55 s
3           2,371             22 min 59 s
4           1,196             6 min 50 s
5 to 10     947 to 342        4 to 6 min
11 to 18    181 to 76         3 to 7 min
19 to 22    68, 11, 11, 3     under 5 min
23 to 28    1                 under 3 min
==========  ================  ==============

The log gives marker counts for passes 0 to 28, 29 in all, though the
route was set to end after 30 (``-droute_end_iter 30``); which pass the
router counts last was not read. The stage took 14,365 s (3 h 59 min) with pin access and post-processing,
and saved ``8_eco.odb`` with one marker:

::

    violation type: Short
        srcs: net:net29733 net:net29957
        bbox = (80.0230, 7.7760) - (80.0870, 7.7940) on Layer M2

2. Where the last markers are
=============================

The router's reports after passes 5, 10, 15, 20 and 25 place the
markers. After pass 5 and pass 10 they spread over x 75.6 to 146.4 um;
from pass 15 on, every marker lies in one window of x 78.5 to 83.9 um and
y 6.3 to 9.9 um at the die's south edge, where the AXI4 read data pins
(``axi_rdata``, x 80.0 to 89.8 um) enter. After pass 20 that window held
11 markers (6 end-of-line keep-outs, 2 shorts, 2 metal spacings and one
end-of-line spacing), on the hold buffers' nets and the spill reader's
response registers and clock gate.

Both nets of the last short run from a hold buffer (``hold29733`` and
``hold29957``, BUFx2 in one row at y 7.56 um) to a response data register
of the spill reader (``response_data[47]`` and ``[58]``). In the 6 x 4 um
window of x 78 to 84 um and y 6 to 10 um, 212 cells cover 20.15 um2 of
24 um2 (84%), and 186 of them are hold buffers (13.56 um2). The design
holds 20,989 hold buffers in all. The repairs placed the read data's hold
buffers in a pile next to its pins; why the read data takes that many was
not read in this run. That pile-up, not the router's settings, keeps the
last marker, so the remedy belongs in the repair (room kept round the
hold buffers, or fewer of them), and it needs a new route.

3. Sign-off
===========

``make signoff`` then ran the finish stage on ``8_eco.odb`` (fill, GDS,
extraction and the layout picture, 4 minutes) and the whole ``signoff
run signoff/icicle_hrr_a.toml -j 12 --record`` beside the project's own
scripts. The command took 9,977 s (2 h 46 min; its routing check reran
the tiles round the marker) and wrote its figures to
``runs/signoff.csv``. Its result:

::

    SIGNOFF FAIL icicle_hrr_a (not signed off): 23 passed; failed: routing,
    lvs, slack; open: clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

=====================  ===========================================================
Check                  Result (run a15)
=====================  ===========================================================
slack                  setup -51.3 ps at SS, 457 of 46,494 endpoints, 2.61 ns in
                       all (run a09: -85.9 ps, 1,471, 25.9 ns); output setup
                       passes, so its pending row goes; hold -0.7 ps at SS on 1
                       endpoint and -8.9 ps at FF on 7 (18.6 ps in all), TT
                       passes (run a09: -48.6, -42.7 and -39.2 ps on 158, 260
                       and 580)
electrical             22 pins over the 320 ps slew limit at SS, 9 at TT, 111 at
                       FF, worst 395 ps (run a09: 573, 66 and 80, worst 447 ps)
lvs                    fails on one short, ``net29733`` to ``net29957``: the
                       route's last marker (section 2)
drc                    passes (148 of the die's 736 windows, as the command
                       draws them)
routing               fails on the same short, at (80.055, 7.785) um on M2
clocks                 clock pin slew 67.7 ps at TT against 60 at 6 of 21,801
                       pins (run a09: 85.3 ps at 8); port registers within
                       25.2 ps of the mean, inside the clock plan's 30 ps
every other check      pass; 129,694 placed cells, 18,787 um2; 1,350,806 um of
                       wire, 1,534,684 vias; power 142.9 mW at TT (workload
                       run); static drop 1.96% on VDD and 2.43% on VSS
=====================  ===========================================================

The worst setup paths start at the core's synchronous reset register
``u_reset_core.rst_logic``, whose output passes six buffers across the
die to clock gate enables and egress registers (-51.3 ps at
``u_cfg_cdc.u_shadow_gate``, -47.9 ps at ``g_bin[1].u_egress.taken``),
then ingress lane 1's ``h_valid`` to the records of lanes 0 and 2
(-26.5 ps). The hold misses are scan inputs between neighbouring
registers (bin 0's first to second record at SS, refill words at FF).
At SS the worst slew pins are inputs of long-wire buffers; at FF most are
scan enable pins. The ECO repair fixed slew on the extracted wires of run
a11's route, before its own route, which the repair does not see.

The project's own scripts:

==========================  ==================================================
Script                      Result (run a15)
==========================  ==================================================
``check-final``             passes: utilization 44.00%, SLVT 13.38% of 129,694
                            cells, 16 chains of 1,250 flops and one of 1,801
``check-clock``             SS passes (register skew 68.9 ps against 80,
                            insertion 501.3 ps), TT passes (58.1 against 60),
                            FF fails: skew 53.0 ps against 45 and bin 0's SRAM
                            13.1 ps ahead of the registers against 15 to 60
``scan-sim``                passes on the routed netlist, every chain
``reset-sim``,              pass on RTL and on the routed netlist, 5 cases
``reset-sim-netlist``
self-tests                  each rejects its bad input
==========================  ==================================================

Against run a09 (no ECO stage), the ECO stage took register skew from
94.0, 86.5 and 82.4 ps at SS, TT and FF to 68.9, 58.1 and 53.0 ps.

4. What is open
===============

- The route's last marker, now an LVS short (section 2). The fix stage
  did not run, since it reroutes the whole layout (trial t11). Room kept
  round the hold buffers in the repair, or fewer of them, needs a new
  route of about four hours. The read data path checked at
  ``hold29733`` has 65.8 ps of hold slack at FF and 139.8 ps of setup
  slack at SS on the final layout, with seven hold buffers on it, so the
  repairs put in more delay there than the final clock tree needs.
- Setup (-51.3 ps) on the core reset's fan-out and the ingress
  ``h_valid`` paths; hold at FF (-8.9 ps) and SS (-0.7 ps); slew (111
  pins at FF); clock skew at FF (53.0 ps against 45) and bin 0's SRAM
  lead at FF (13.1 ps against 15). Each stands in ``signoff/pending``.
