===================================
Run a09: whole sign-off of the views
===================================

1. What ran
===========

``make signoff`` ran on the views of run a09 (flow commit e030e02, finish
stage run from the routed database, without the ECO stage), with the
finished GDS held as built (``-o``). The command ran as ``signoff run
signoff/icicle_hrr_a.toml -j 8 --record`` and took 8,176 s. Its figures
are in ``runs/signoff.csv``, the first row there.

The project's own scripts ran beside it. The scan shift simulation through
every chain and its self-test, and the four-state reset simulation on RTL
and on the routed netlist with its self-test, ran to the end and passed.
The floorplan check and the clock check did not run in that target: the
inner ``make`` does not inherit ``-o`` and started the ECO stage, which
was stopped. The clock check was then run by hand on the same views at SS,
TT and FF, with the corrected register set (section 3).

2. Result
=========

::

    SIGNOFF FAIL icicle_hrr_a (not signed off): 25 passed; failed: slack, record;
    open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

=====================  ===========================================================
Check                  Result (run a09, no ECO)
=====================  ===========================================================
slack                  setup -85.9 ps at SS, 1,471 of 46,494 endpoints, 25.9 ns in
                       all; output setup -28.7 ps at ``egr_valid[0]``; hold -48.6,
                       -42.7 and -39.2 ps at SS, TT and FF, 158, 260 and 580
                       endpoints
electrical             573 pins over the 320 ps slew limit at SS, 66 at TT, 80 at
                       FF, worst 447 ps (run a08: 1,904, 323, 212, worst 548 ps)
clocks                 clock pin slew 85.3 ps at TT at 8 of 21,801 pins, against
                       60; port registers within 42.1 ps of the mean (passes)
record                 fails because the pending row for the missing record has
                       nothing left to cover; the row is removed
every other check      pass, DRC and LVS included; 132,303 placed cells,
                       18,902 um2; power 140.8 mW at TT (workload run); static
                       drop 1.81% on VDD and 2.19% on VSS, against 3%
=====================  ===========================================================

The output setup miss is new. The path from bin 0's egress valid register
to ``egr_valid[0]`` passes three hold buffers and a BUFx2 that drives
31 fF at 208 ps of slew to the port's output buffer.

3. Clock check, registers only
==============================

The clock check took the spread over every clock pin of the clk_core
registers, the ten SRAMs included. The SRAMs run ahead by design and have
a limit of their own (the lead), so the specification's skew, the spread
over registers, was read too wide: run a09's 125.6 ps at SS was taken down
to an SRAM. The check now leaves the SRAMs out of skew and insertion
delay. On run a09's views:

========  ==================  ==========  ==========  ==========
Corner    Register arrivals   Skew        Limit       Insertion
========  ==================  ==========  ==========  ==========
SS        552.6 to 646.6 ps   94.0 ps     80 ps       600.3 ps
TT        421.7 to 508.2 ps   86.5 ps     60 ps       458.8 ps
FF        348.6 to 431.1 ps   82.4 ps     45 ps       379.8 ps
========  ==================  ==========  ==========  ==========

The skew does not fall from SS to FF as the cell delays do, because the
late end is the refill registers' subtree, whose long wires keep their
delay at FF: 46 ps above the mean at SS and 51 ps at FF. The early end is
a few leaf groups on the east edge, 47 ps below the mean at SS. Compared
with the tree stage's estimate on the same registers, the routed arrivals
are 17.5 ps earlier on average, with a standard deviation of 7.5 ps and
up to 56 ps on the east edge: the placement estimate reads some long clock
wires slower than they are once routed. Global route parasitics read them
48.5 ps slower on average with a deviation of 5.2 ps, so balancing on them
would help only a little.
