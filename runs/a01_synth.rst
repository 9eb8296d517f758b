===========================================
Run a01: first synthesis of the full design
===========================================

1. Result
=========

The first ORFS synthesis of the complete RTL at the SS corner (``make
synth``, ``SKID_DEPTH`` = 3, LVT, RVT and SLVT allowed) gave 83,970 cells,
ten macros among them, and 27,123 um2 of cell and macro area. The count is
69% above the planned 50,000 and within the locked ceiling of 100,000. A
second synthesis with the hierarchy kept gave the cells of each unit below
(87,152 cells in all, because the kept boundaries stop some sharing).

================  ======  =======  ==========  ===============
Unit              Copies  Cells    Area (um2)  Cells in total
================  ======  =======  ==========  ===============
hrr_ingress       8       1,326    214         10,608
hrr_alloc         1       5,846    731         5,846
hrr_xbar          1       9,162    1,210       9,162
hrr_bin           8       2,477    340         19,782
hrr_egress        8       1,115    176         8,920
hrr_spill_wr      1       10,492   1,410       10,492
hrr_spill_rd      1       7,247    889         7,247
hrr_ring_node     1       4,995    623         4,995
hrr_cfg_cdc       1       9,804    1,420       9,804
================  ======  =======  ==========  ===============

2. Diagnosis
============

The plan's inventory held about 17,500 flops. The built design holds
21,525 flops (before the scan swap) because the spill engine (3,400 flops
against 1,700 planned) and the ring node with its crossing (3,840 against
2,000) are larger than planned. Every flop with a synchronous reset also
costs a gate, because no ASAP7 flop has a reset input.

3. Decision
===========

``SKID_DEPTH`` stays at 3. At depth 2 the workload falls to 5.33 records
per cycle and at depth 1 to 4.0 (read-credit loop of the bin, measured in
the RTL smoke test), so the throughput target binds before the size target.
The planned size is to be corrected to about 84,000 cells. The design is
neither padded nor cut.

An option to drop the read-word register, which would let depth 2 sustain
the workload and save about 5,000 cells, was not taken: it moves the SRAM
output straight into the east band and changes the pipeline of the plan.
