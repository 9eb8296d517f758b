=============================
Icicle-HRR design review
=============================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second set of cases was worked later
against the same plan. After the first full pass, the changed rules of
sections 2.2 to 2.4 of the specification were reviewed again from the
requirements and those sections alone, with a hot key at a read latency of
100 cycles, a ring of size 0, every bin spilling and a core reset during
spill (findings 19 to 24). The table below keeps every fault that held, with its
severity, the fix now in the specification or the reason for none, and the
test or run that covers it. Run names are the testbench's plusargs
(``+test=NAME``) or a flow stage.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Eight distinct homes per cycle with a two-entry egress skid. The read
       decision sees the skid through the registered ``egr_ready``, so a bin
       reads 4 records in 6 cycles and the router falls to about 5.3
       records per cycle.
     - high
     - The read-word register and the skid hold at least five records
       (``SKID_DEPTH`` = 3). A smaller depth only with a shorter loop shown
       by the bench.
     - ``workload``, ``FIGURE records_per_cycle``
   * - 2
     - Hot key with a read latency of 24 to 100 cycles. With eight staging
       words per bin only two reads are in flight, and lone refilled
       records take a word each, so spill runs at 0.15 to 0.5 records per
       cycle.
     - high
     - The 64 refill staging words are shared in 16 blocks, reserved per
       read burst, and the refill bus carries two records per word.
     - ``hotkey`` at read latency 100, ``FIGURE spill_records_per_cycle``
   * - 3
     - Ring of size 0 on a bin that fills. The refused record sets spill
       state, the count never leaves 0 to return to it, and the lane
       stalls for ever.
     - high
     - Spill state is the level ``spill_count`` not 0 and is set only by a
       spill grant. A refused record waits in H for a free word.
     - ``fill`` (ring of size 0, fill, drain, resume; ring filled to
       capacity)
   * - 4
     - A reset of one domain breaks a toggle handshake. A core reset after
       an even number of writes sees no edge and keeps ingress closed. A
       ring reset flips the toggle and loads defaults into the core.
     - high
     - Four-phase request and acknowledge. The core requests the set after
       its reset, the ring answers from a held bank, and the core loads
       only on a request it sees rise.
     - ``reset_core``, ``reset_ring``, ``reset_both``
   * - 5
     - A beat half written by a timed-out burst and completed by a later
       one. A refill after the first response returns a stale half or
       drops the second record.
     - high
     - Positions count record slots, refill reads only acknowledged slots,
       and a beat is read again for a slot acknowledged later.
     - ``random`` runs with gaps over 16 cycles, Murphi message model
   * - 6
     - ``rst_core_n`` falls and ``ing_ready`` was loaded high just before
       the internal reset, so a record is taken while its logic resets.
     - medium
     - Port handshake flops reset from the second synchronizer stage, the
       core logic behind them from its unit's local reset register, which
       also holds each core port closed.
     - ``reset_core`` (every port driven in every cycle around the reset)
   * - 7
     - A bin filled at one record per cycle. Record 127 opens word 64 and
       record 128 spills instead of pairing, so a bin never holds 128.
     - medium
     - Full only when 64 words are in use and no word opened by the
       previous grant is unpaired.
     - ``fill`` (exactly 128 records before the first spill)
   * - 8
     - The bin array at 0.45 to 0.92 of a 268 um core is 126 um wide for
       133 um of macros.
     - high
     - Regions re-split: bin array from 0.37 to 0.94 of the width.
     - Floorplan stage, macro legality, floorplan check in CI
   * - 9
     - The first record of a pair waits for its partner and then for a
       write slot, so it takes 10 cycles, and two extra wire stages would
       take it to 12.
     - medium
     - The worst case is 10 and one spare stage remains.
     - ``latency``, ``FIGURE latency_cycles``
   * - 10
     - The flops alone take most of the planned cell area, so the area and
       cell estimates did not agree.
     - medium
     - Estimate rebuilt from the register inventory and corrected at the
       first synthesis.
     - First synthesis, cells by unit in the run record
   * - 11
     - Revision A sized from the plain netlist and revision B from the scan
       netlist give 46.3% and 50.5%.
     - medium
     - The scan flop swap comes before sizing, and both revisions are
       measured on the scan netlist.
     - Utilization check on both floorplans
   * - 12
     - All eight bins spill together. Each gets a spill grant every eight
       cycles, the next record arrives before the count returns to 0, and
       the router stays at one record per cycle.
     - high
     - While two or more bins spill, a record for a spilling bin that has
       free words waits in H, so refill empties the ring.
     - ``multispill``, Murphi pipeline model
   * - 13
     - A long AXI write stall while a bin spills. Grants continue past the
       sixteen staging slots and records are lost.
     - high
     - A spill grant takes a write credit, which returns when the record's
       beat leaves write staging for the W register. A stalled W channel
       stops those reads, so staging never overflows.
     - ``multispill`` (write channels stalled 40 cycles), Murphi models
   * - 14
     - A stalled engine whose read bursts hold every refill staging block.
       No other bin can refill.
     - high
     - A read burst is issued only after its bin words are reserved, so
       staged data always drain.
     - ``multispill`` (one engine stalled), Murphi message model
   * - 15
     - A seed or ring base that takes two register writes reaches the core
       half written, and a second write can change the data during the
       handshake.
     - high
     - A COMMIT register copies the whole set into a held bank. A commit
       during a transfer waits, and a core reset reloads the bank.
     - ``ring`` (writes and commits under traffic)
   * - 16
     - A record refused by a full ring enters the bin when a word frees,
       ahead of older records in memory.
     - high
     - A record enters the bin only while ``spill_count`` is 0.
     - ``fill`` (ring filled to capacity, then drained), Murphi pipeline
       model
   * - 17
     - A ring moved to a smaller region keeps its old positions, so later
       spills are written beyond its end.
     - high
     - A new base and size apply only with ``spill_count`` 0 and restart
       the positions at 0.
     - ``ring`` (ring moved under traffic), AXI model checks every address
   * - 18
     - After every bin has spilled, one bin stays in spill state under
       steady traffic for eight engines, and ``multispill`` reads 7.51
       records per cycle.
     - low
     - None in the design. The bin takes and refills one record per cycle
       (256 spill grants and 256 refilled records in every 256 cycles), and
       the router passes 8.000 records per cycle from the second window
       after the lanes restart. The 7.51 is the first window, which holds the
       pipeline fill and one memory round trip of the spilling engine. The
       steady state and its conditions are stated in the specification.
     - ``multispill`` at 8.0 records per cycle over whole 256-cycle windows,
       with one bin spilling through them
   * - 19
     - A ring of odd size, 9 units: after the wrap, unit 0 takes the same
       write staging half as unit 8, so at one record per cycle a record of
       unit 0 overwrites one of unit 8 before that beat is read.
     - high
     - None in the design, whose staging half is the unit's parity taken
       with the lap. The specification now states it (section 2.4).
     - ``random`` (ring sizes of 1 to 4 units), ``fill`` (1 unit)
   * - 20
     - A core reset during spill, with a W burst half sent and read bursts
       outstanding: the sections reviewed do not say what happens to the
       records and the AXI4 transactions.
     - high
     - Section 4.3 defines it: every record, the spill state and the ring
       positions are cleared, and the interconnect is reset with
       ``rst_core_n``, so no response to an earlier transfer arrives after
       it.
     - ``reset_core``, ``reset_both`` (resets in mid-traffic)
   * - 21
     - A ring size written while ``spill_count`` is above 0 is not ruled in
       sections 2.2 to 2.4.
     - low
     - Section 2.5 applies a new base and size only at ``spill_count`` 0.
     - ``ring`` (ring moved under traffic)
   * - 22
     - After a 200-cycle engine stall with a ring of 64 records and a read
       latency of 20, the backlog stays in the ring, so ``spill_count`` is
       not one round trip and the ring capacity refuses grants once.
     - low
     - Section 2.4 now counts the backlog in the steady state and its ring
       condition. The rate recovers after the refusals.
     - ``multispill`` (bin 2 keeps spilling after the write stalls)
   * - 23
     - ``SKID_DEPTH`` 1 reads one word in four cycles, 0.5 records per
       cycle for the engine.
     - low
     - Built at depth 3. Depths 1 and 2 miss the workload's rate (run a01),
       as finding 1 states.
     - ``workload``
   * - 24
     - A word reserved for refill could be read before its data arrive.
     - low
     - Section 2.3 now reads a word only once it has been written, as the
       bin does.
     - ``hotkey`` (order checked per destination)
   * - 25
     - A mutant of the refill reader's issue cancel survives: the cancel
       fires when a picked bin has lost four free words before its read is
       issued.
     - low
     - The cancel could not fire. A picked bin has records in its ring, so
       it is in spill state and takes no direct grant, only the issue stage
       reserves words, one bin at a time, and free4 takes a reservation in
       the same edge as the issue stage clears. A directed run that stalled
       the engine and AR for 801 cycles and tried the bin's own records, a
       new ring and a core reset never saw free4 fall. The cancel and the
       issue's free4 term are removed.
     - Every bench run (a read issued without four free words would
       overwrite unread words of the bin, which the loss and order checks
       catch)
