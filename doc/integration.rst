=================================
Icicle-HRR integration notes
=================================

1. Block view
=============

Icicle-HRR is delivered as a hard block in two revisions of one netlist.
Revision A0 and revision B0 share the netlist, the SDC and the scan chains.
Revision B0 is shorter, so its north pins move down with the north edge
and its supply straps end there. Every other pin keeps its position. The
cell is named ``icicle_hrr`` in both.

The table gives the outline of each revision. The origin is the lower left
corner of the die, and every coordinate in these notes is in um from it.

==========  ============  ============  ============  ============  ===========
Revision    Die width     Die height    Core width    Core height   Utilization
==========  ============  ============  ============  ============  ===========
A0          314.820       225.720       310.500       221.400       44%
B0          314.820       207.360       310.500       203.040       48%
==========  ============  ============  ============  ============  ===========

``make views`` writes the views of one revision (``REVISION=icicle_hrr_a``
or ``icicle_hrr_b``) into ``build/REVISION/views/``, as the table lists.
The LEF abstract and the timing models are also committed in ``views/``,
and sign-off holds them equal to the ones built from the layout.

=========================  ==================================================
File                       Contents
=========================  ==================================================
``REVISION.gds``           layout, with empty cells for the ten SRAMs
``REVISION.lef``           abstract: pins, and obstructions over the die
``REVISION.v``             final netlist, fill and tap cells left out
``REVISION_SS.lib``        timing model at SS (0.63 V, 100 C), ``func`` mode
``REVISION_TT.lib``        timing model at TT, ``func`` mode
``REVISION_FF.lib``        timing model at FF, ``func`` mode
``REVISION_SS.spef``       parasitics (one extraction serves every corner)
``REVISION_TT.spef``       parasitics, same extraction
``REVISION_FF.spef``       parasitics, same extraction
``REVISION_func.sdc``      constraints of the functional mode, in ps and fF
``REVISION_shift.sdc``     constraints of the scan shift mode, in ps and fF
=========================  ==================================================

The SRAMs are ``fakeram7_64x256`` macros, which have an abstract and a
typical timing view but no layout, so the chip must merge their layout
when one exists. ASAP7 has one set of extraction rules, so the three SPEF
files hold the same extraction.

Each timing model is written with one corner loaded, from the functional
SDC without a driving cell on the clock ports, so that the fast model
carries the fast clock-to-output and no arc includes a clock driver. The
models carry the clock insertion delay of the block as the minimum and
maximum clock tree path of ``clk_core`` and ``clk_ring``.

2. Pins
=======

2.1 Signal pins
---------------

Every signal pin is a rectangle at the die edge, 0.192 um deep and
0.024 um wide, on M4 on the west and east edges and on M5 on the south and
north edges. The tables give the centre of each pin along its edge. West,
east and south pins have the same coordinates in both revisions. North pins
keep their order and x and lie on the north edge of each revision, so their
centre is 0.096 um below the die height (225.624 um in revision A0,
207.264 um in revision B0).

Each ingress lane and each egress engine is a contiguous group of 130 pins
at a pitch of 0.144 um, lane 0 at the south end. Within a group the pins run
from south to north in the order ``valid``, ``ready``, ``key`` bits 0 to 63
of the lane, then ``payload`` bits 0 to 63. The west and east edges are
alike, with ``ing_`` ports on the west and ``egr_`` ports on the east.

=======  =================  ==================  ===================
Lane     First pin, y       Last pin, y         Layer and pitch
=======  =================  ==================  ===================
0        7.452              26.028              M4, 0.144
1        32.316             50.892              M4, 0.144
2        57.132             75.708              M4, 0.144
3        81.996             100.572             M4, 0.144
4        106.812            125.388             M4, 0.144
5        131.676            150.252             M4, 0.144
6        156.492            175.068             M4, 0.144
7        181.356            199.932             M4, 0.144
=======  =================  ==================  ===================

The AXI4 pins on the south edge run west to east at a pitch of 0.096 um,
channel by channel. Within a channel the ports follow the order of the
table and each bus runs from bit 0 up.

=======  ======  ==========================================  =========  =========
Channel  Pins    Ports in order                              First, x   Last, x
=======  ======  ==========================================  =========  =========
AW       62      awid, awaddr, awlen, awvalid, awready       39.036     44.892
W        291     wdata, wstrb, wlast, wvalid, wready         44.988     72.828
B        8       bid, bresp, bvalid, bready                  72.924     73.596
AR       62      arid, araddr, arlen, arvalid, arready       73.692     79.548
R        265     rid, rdata, rresp, rlast, rvalid, rready    79.644     104.988
=======  ======  ==========================================  =========  =========

The north pins run west to east at a pitch of 0.192 um, as the table gives,
with ``clk_core`` apart from the others.

=================  ======  =========  =========
Ports              Pins    First, x   Last, x
=================  ======  =========  =========
``ring_node_id``   4       26.988     27.564
``ring_i_valid``   1       27.756     27.756
``ring_i_flit``    50      27.948     37.356
``ring_o_valid``   1       37.548     37.548
``ring_o_flit``    50      37.740     47.148
``rst_ring_n``     1       47.340     47.340
``clk_ring``       1       47.532     47.532
``scan_en``        1       47.724     47.724
``scan_in``        17      47.916     50.988
``scan_out``       17      51.180     54.252
``rst_core_n``     1       54.444     54.444
``clk_core``       1       157.404    157.404
=================  ======  =========  =========

``clk_core`` stands above the die's centre, where its tree's root is. These
coordinates are read from the floorplan of run a19, in the frozen outline.
``make check-pins`` compares the final layouts of both revisions pin by pin.

2.2 Supply pins
---------------

``VDD`` and ``VSS`` are pins on the straps of the M8 and M9 mesh. The chip
connects on M9, whose straps run the full height of the die, 1.6 um wide at
a pitch of 21.6 um. The table gives the x range of the first and the last
strap of each net, the same in both revisions.

=======  ======  ================  ==================
Net      Straps  First strap, x    Last strap, x
=======  ======  ================  ==================
VDD      15      6.560 to 8.160    308.960 to 310.560
VSS      15      3.360 to 4.960    305.760 to 307.360
=======  ======  ================  ==================

The M8 straps run the full width at a pitch of 21.6 um and are pins of the
same nets, but they are covered by the abstract's obstructions. The
block's own static drop is held to 3% of the supply on each rail, measured
with every M9 pin of the rail as a source at the nominal voltage and each
SRAM counted as 6 mW at the workload's power. The chip's drop up to the M9
pins adds to it and must be budgeted at the chip level.

2.3 Obstructions and the monitor
--------------------------------

The abstract covers the whole die with obstructions on every layer from the
implants to M9, so the chip routes nothing across the block. The thermal
and process monitor of the chip is placed inside the block, in a 15 x 15 um
window centred at one third of the die width and half of revision A0's die
height, at the same chip coordinates in both revisions. The window, from
(97.440, 105.360) to (112.440, 120.360), holds no cell of the block and no
metal on M1 to M5, and the abstract leaves it open on the implant layers
and on M1 to M5. The block routes over it on M6 and above.

3. Clocks and timing
====================

``clk_core`` and ``clk_ring`` have no phase relation and need none at the
chip level. Both enter on the north edge and each drives its own tree
inside the block. The table gives the clocks of each mode.

========  ========  ========  ===========  ===========
Clock     func      shift     Setup unc.   Hold unc.
========  ========  ========  ===========  ===========
clk_core  943 ps    10 ns     30 ps        8 ps
clk_ring  10 ns     10 ns     30 ps        8 ps
========  ========  ========  ===========  ===========

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. The
table gives the delay that the block allows outside it on each interface in
the functional mode, for inputs and outputs alike, with a minimum of 0. The
delays count from the mean clock arrival at the block's registers, so the
chip must clock its own registers on these paths at that arrival. The
SDC of each view names the register that stands for the mean.

==============================  ==========  =========
Ports                           Clock       Maximum
==============================  ==========  =========
``ing_*``                       clk_core    500 ps
``egr_*``                       clk_core    420 ps
``axi_*``                       clk_core    380 ps
``ring_*``                      clk_ring    4.0 ns
``scan_in``, ``scan_out`` 0-15  clk_core    470 ps
``scan_in``, ``scan_out`` 16    clk_ring    5.0 ns
==============================  ==========  =========

In the shift mode every port is given half of the 10 ns period outside the
block. Both resets are asynchronous at the pin, and their wire into the
block is bounded to 943 ps in the functional mode and 10 ns in the shift
mode.

4. Resets
=========

``rst_core_n`` and ``rst_ring_n`` are active low and synchronized inside
the block, so they may be driven from any domain. The minimum lengths and
the order at power-up below are those of the specification (section 4.3,
Resets).

================================================  ====================
Rule                                              Length
================================================  ====================
``rst_core_n`` low, ``clk_core`` up to 2.5 ns     40 ns
``rst_core_n`` low, ``clk_core`` up to 5 ns       50 ns
``rst_core_n`` low, shift mode                    70 ns
``rst_ring_n`` low, ``clk_core`` up to 2.5 ns     40 ns
``rst_ring_n`` low, ``clk_core`` up to 5 ns       50 ns
``rst_ring_n`` low, shift mode                    60 ns
``rst_ring_n`` low before ``rst_core_n`` rises    30 ns
================================================  ====================

The power-up order is needed because the ring node holds no known
configuration until its reset. Once both domains have been reset, the two
resets may be asserted and released in any order and at any phase.

``rst_core_n`` is also the reset of the AXI4 master. The interconnect must
be reset with it, because the block forgets every outstanding burst. The AXI
valid outputs fall within three ``clk_core`` cycles after ``rst_core_n``
falls, and ``axi_bready`` and ``axi_rready`` are low from then until the
fifth ``clk_core`` edge after it rises.

5. Tie-offs
===========

The block leaves out AXI4 signals that never change. The integration ties
them as the table gives.

==================================  ===================================
Signal                              Value
==================================  ===================================
AWSIZE, ARSIZE                      3'b101 (32-byte beats)
AWBURST, ARBURST                    2'b01 (INCR)
AWLOCK, ARLOCK                      0
AWCACHE, ARCACHE                    4'b0011 (normal, bufferable)
AWPROT, ARPROT                      3'b000
AWQOS, ARQOS, AWREGION, ARREGION    0
==================================  ===================================

``ring_node_id`` is a strap and must not change while either clock runs.
``scan_en`` is 0 in functional mode.

6. Software sequence
====================

After both resets, every ring has size 0, so spill is disabled and a full
bin holds its lanes. Software brings up the block as follows:

1. Write ``SEED_LO`` and ``SEED_HI``.
2. For each bin, write ``BASE_LO``, ``BASE_HI`` and ``SIZE``. The ring must
   lie in memory that nothing else uses.
3. Write ``COMMIT`` and poll it until bit 0 reads 0.

A change of seed or ring during traffic follows the same sequence. Records
in flight keep their home, and a bin moves to its new ring only when it
holds nothing in its old one.

7. Scan
=======

Every flop is a SDFH flop, whose output is inverted, so a chain inverts at
each flop. Shift runs both clocks at 10 ns with ``scan_en`` at 1. No chain
crosses a clock domain, so there is no lockup latch. The chain order is
fixed by revision A0's placement, committed with the flow, and reused
unchanged in revision B0. The table gives the chains.

=======================================  ==========  ======  ==============
Ports                                    Clock       Chains  Flops a chain
=======================================  ==========  ======  ==============
``scan_in[15:0]``, ``scan_out[15:0]``    clk_core    16      1,250
``scan_in[16]``, ``scan_out[16]``        clk_ring    1       1,801
=======================================  ==========  ======  ==============

8. Known limits
===============

The table lists the limits of the views that do not depend on the final
layout, with the run or check that found each.

==========================  ===================================================
Found by                    Limit
==========================  ===================================================
SRAM Liberty (every run)    SRAM timing rests on a typical view, derated by
                            10% at every corner, so SRAM arcs are estimates.
Finish stage (every run)    The SRAMs have no layout in the GDS.
``make views``              The timing models cover the ``func`` mode only.
Reset simulation, run a15   A core release less than 30 ns after the ring
                            reset asserts leaves ``ing_ready`` unknown.
==========================  ===================================================
