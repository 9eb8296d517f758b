=====================================================
Trial v1: hand-off views of run a15's layout
=====================================================

1. Result
=========

``make -j3 views`` was run on a copy of run a15's final layout in
revision A's build folder, with the GDS taken as built (``-o``), to time
the views and check them. These views are not committed, since run a15's
layout is being replaced. The whole target took 6 min 18 s, sharing four
processors with the placement of run b01.

=============================  ===========  ==========================
View                           Time         Size
=============================  ===========  ==========================
abstract and netlist           37 s         0.46 MB and 16.5 MB
timing model SS                3 min 8 s    2.5 MB, 4,266 arcs
timing model TT                3 min 16 s   2.5 MB, 4,266 arcs
timing model FF                3 min 9 s    2.5 MB, 4,266 arcs
SDC ``func``                   2 min 8 s    1.3 MB
SDC ``shift``                  1 min 54 s   1.3 MB
GDS and SPEF                   copies       266 MB, 3 x 284 MB
=============================  ===========  ==========================

The netlist without fill and tap cells has the same size as the one that
sign-off wrote for run a15. ``make check-abstract`` passes: 2,915 pins
equal to the layout's ports (1,040 west, 1,040 east, 688 south, 145 north,
2 supplies), M1 to M7 covered, and the monitor window from (97.440,
105.360) to (112.440, 120.360) open on M1 to M5. Its self-test, an
abstract with ``ing_valid[0]`` moved one track and one M3 obstruction
dropped, fails on both.

2. Timing models
================

Each corner was written in a session of its own. The table gives the
clock-to-output of ``egr_valid[0]`` at the smallest load of its table and
the clock tree path of ``clk_core`` (rise), which fall from SS to FF as
they should.

=======  ==================  =================  =================
Corner   ``egr_valid[0]``    clk_core tree min  clk_core tree max
=======  ==================  =================  =================
SS       877.1 ps            386.6 ps           505.5 ps
TT       659.9 ps            307.9 ps           406.7 ps
FF       539.9 ps            267.4 ps           354.5 ps
=======  ==================  =================  =================

Written from the functional SDC as it stands, with the driving cell on
the clock ports, the FF model gives 544.5 ps and 271.4 ps, so the clock
driver adds 4.6 ps to every clock-to-output there. The model SDC leaves
it out.

The first SS model was written with the SDC read before the parasitics and
gave 870.0 ps. With the parasitics read first, as the script now does, it
gives 877.1 ps, and a second run gave the same file byte for byte.

3. Abstract
===========

``write_abstract_lef`` without ``-bloat_occupied_layers`` wrote 6.6 MB of
merged shapes, which cover the monitor window on M1 and M2 and leave from
4% (M2) to 83% (M7) of each layer's area open, sampled at 20,000 random
points, where the top could route through the block. With it, every occupied layer from the implants to M9 is one
rectangle over the die, and the window is lost. The script therefore
writes the covered abstract and cuts the window out of the implant layers
and M1 to M5, checking that each of them was one rectangle over the die
before.
