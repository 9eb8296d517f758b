===============================================================
Run a02: floorplan, power grid and global placement, revision A
===============================================================

1. Result
=========

The synthesized netlist of 84,162 cells (commit 4d34763) was swapped to scan flops, given the
floorplan of the specification and placed at 44.00% utilization on a core
of 304.668 x 217.080 um (``make ci``). After global placement, design
repair and one timing repair the worst setup slack at SS is -3.5 ps, within
the stage target of -47 ps. The figures below are taken from
``4_place_summary.rpt`` and the flow log.

======================================  ===========
Figure                                  Value
======================================  ===========
Scan flops (SDFH)                       21,524
Cells after placement                   89,260
Utilization of the scan netlist         44.00%
Utilization with port and repair cells  45.29%
SLVT share of cells                     11.79%
Worst slack before timing repair        -110.8 ps
Worst slack after timing repair         -3.5 ps
Total negative slack                    -4.3 ps
Global route overflow                   none (16% of tracks used)
======================================  ===========

The stages took the times below on 8 threads.

==========================  ============
Stage                       Time
==========================  ============
synthesis                   1 min 51 s
scan swap                   12 s
floorplan                   3 s
power grid                  1 min 47 s
placement                   16 min 45 s
early sign-off              1 min 40 s
floorplan check, self-test  15 s
whole ``make ci``           22 min 38 s
==========================  ============

2. Causes and fixes
===================

The first placement took 35 minutes and ended at -187.4 ps, with no timing
repair. Each timing-driven pass of ``global_placement`` rebuffers every
driver pin before it reweights the nets::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
        62400 |     -1.1% |    4389 |     2227 |     16464

Each pass took about 12 minutes. The flow now runs one pass, at 30%
overflow, and undoes its resizing, because design repair and timing repair
do that work once on the final placement. The stage now takes 17 minutes.

The worst paths before timing repair lie in three places, all in the RTL.
The spill bin select of the crossbar drives the write data of the write
staging SRAM through a fanout tree to 256 bits. The allocation loop runs
from the H stage of one lane through the grant to the clock gate enables of
the lanes. The refill reader picks its next bin from its own issue flag in
the same cycle::

      -110.8  u_xbar.x_spill_bin[2]$_SDFF_PP0_/QN -> u_spill_wr.u_staging.u_macro/wd_in[101]
       -90.3  g_lane[0].u_ingress.h_home[0]$_DFF_P_/QN -> g_lane[4].u_ingress.u_h_gate.u_icg/ENA
       -58.7  u_spill_rd.issue_valid$_SDFF_PP0_/QN -> u_spill_rd.pick_bin[1]$_SDFFE_PP0P_/D

``repair_timing -setup`` closes all three, with 51 cells resized (26 of
them to a faster flavor) and 6 buffers, to +1.3 ps. Detailed placement then
leaves -3.5 ps at one clock gate enable of lane 7.

Three faults of the scripts were found on the way. ``place_pin`` takes the
centre of a pin, so the first pins lay half outside the die and are now
placed half a pin length inside. The functional SDC holds ``scan_en`` at 0,
which hid its 21,775 loads from ``repair_design``, so the case analysis is
lifted while that net is buffered. pdngen joins only layers that cross, and
M6 and M8 both run horizontally (PDN-0179 on the first grid), so M7 straps
are drawn and then cut back to pads under the M8 straps.

The first and the last placement compare as follows. They ran on the RTL
of different hours, so the timing figures differ by the RTL too.

==============================  ===========  ===========
Figure                          First        Last
==============================  ===========  ===========
Timing-driven passes            2, kept      1, undone
Timing repair                   none         setup
Worst slack                     -187.4 ps    -3.5 ps
Total negative slack            -43,784 ps   -4.3 ps
Placement stage time            35 min       17 min
==============================  ===========  ===========

3. Not checked
==============

Timing is on placement parasitics with ideal clocks, so hold is not judged.
The scan chains are not stitched, so the floorplan check does not judge
their number or lengths. The static drop of the grid has not been analysed.
The crossings check passed once on this placed database in a trial
configuration, not on a final netlist.
