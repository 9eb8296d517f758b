=================================
Icicle-HRR integration notes
=================================

1. Block view
=============

Icicle-HRR is delivered as a hard block with GDS, a LEF abstract, Liberty
timing models at the slow, typical and fast corners, the final netlist,
SPEF and the SDC of each mode. Revision A0 and revision B0 share the netlist,
the SDC and the scan chains. They differ only in the outline and the north
pin positions.

2. Clocks and resets
====================

``clk_core`` (943 ps) and ``clk_ring`` (10 ns) have no phase relation and
need no relation at the chip level. Both are taken on the north edge and
each drives its own tree inside the block.

``rst_core_n`` and ``rst_ring_n`` are synchronized inside the block and may
be driven from any domain. Each must be held low for at least 40 ns. At
power-up ``rst_ring_n`` must be low for at least 30 ns before ``rst_core_n``
is released, so that the core loads a known configuration.
``rst_core_n`` is also the reset of the AXI4 master. The interconnect must
be reset with it, because the block forgets every outstanding burst. The AXI
valid outputs fall within three ``clk_core`` cycles after ``rst_core_n``
falls, and ``axi_bready`` and ``axi_rready`` are low from then until the
fifth ``clk_core`` edge after it rises.

3. Tie-offs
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

4. Software sequence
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

5. Scan
=======

There are 17 scan chains: ``scan_in[15:0]`` to ``scan_out[15:0]`` in
``clk_core`` and ``scan_in[16]`` to ``scan_out[16]`` in ``clk_ring``. Every
flop is a SDFH flop, whose output is inverted, so a chain inverts at each
flop. Shift runs both clocks at 10 ns with ``scan_en`` at 1. The chain order
is fixed by the scan definition file of revision A and reused in revision B.
