=====================================
Icicle-HRR interface specification
=====================================

1. Ports
========

Every port is synchronous to the clock named in the table, and every
handshake is valid/ready: a transfer takes place at a rising edge at which
both are high. A valid, once high, is held with its data until the transfer.

1.1 Clocks, resets and scan
---------------------------

The table lists the ports on the north edge that are not part of an
interface.

==================  =====  =====  ==========================================
Port                Dir    Bits   Function
==================  =====  =====  ==========================================
``clk_core``        in     1      core clock, 943 ps
``clk_ring``        in     1      ring clock, 10 ns, asynchronous to the core
``rst_core_n``      in     1      core and AXI reset, active low
``rst_ring_n``      in     1      ring reset, active low
``scan_en``         in     1      scan shift enable, 0 in functional mode
``scan_in``         in     17     chain inputs, 0 to 15 clk_core, 16 clk_ring
``scan_out``        out    17     chain outputs
==================  =====  =====  ==========================================

1.2 Ingress (west, clk_core)
----------------------------

Lane n uses bit n of ``ing_valid`` and ``ing_ready`` and bits [64n+63:64n]
of ``ing_key`` and ``ing_payload``. ``ing_ready`` comes directly from a flop
and may fall while ``ing_valid`` is low. A lane accepts one record per cycle
while it is not blocked.

==================  =====  =====  ==========================================
Port                Dir    Bits   Function
==================  =====  =====  ==========================================
``ing_valid``       in     8      record valid, one bit per lane
``ing_ready``       out    8      lane can accept a record
``ing_key``         in     512    keys, 64 bits per lane
``ing_payload``     in     512    payloads, 64 bits per lane
==================  =====  =====  ==========================================

``ing_ready`` falls at the third ``clk_core`` edge after ``rst_core_n``
falls. After the release it stays low until the configuration has been
loaded, and never rises before the fifth edge (specification, section 4.3).

1.3 Egress (east, clk_core)
---------------------------

Engine n uses bit n of ``egr_valid`` and ``egr_ready`` and bits
[64n+63:64n] of ``egr_key`` and ``egr_payload``. All outputs come directly
from flops. The engine may change ``egr_ready`` in any cycle. A record
leaves at every edge at which ``egr_valid`` and ``egr_ready`` are both high,
and the next record of the engine is on the port after that edge while the
egress skid holds one. After a stall, one empty cycle can come among the
engine's first six records.

==================  =====  =====  ==========================================
Port                Dir    Bits   Function
==================  =====  =====  ==========================================
``egr_valid``       out    8      record valid, one bit per engine
``egr_ready``       in     8      engine accepts a record
``egr_key``         out    512    keys, 64 bits per engine
``egr_payload``     out    512    payloads, 64 bits per engine
==================  =====  =====  ==========================================

1.4 AXI4 master (south, clk_core)
---------------------------------

The master issues INCR bursts of 32-byte beats only. AxSIZE (5) and AxBURST
(INCR) are not ports and are tied by the integration. IDs 0 to 7 name the
bin, and bit 3 is always 0. Unlisted AXI4 signals (AxLOCK, AxCACHE, AxPROT,
AxQOS, AxREGION, user signals) are not used and are tied by the integration
to their defaults.

==================  =====  =====  ==========================================
Port                Dir    Bits   Function
==================  =====  =====  ==========================================
``axi_awid``        out    4      bin of the write burst
``axi_awaddr``      out    48     byte address, 32-byte aligned
``axi_awlen``       out    8      beats minus one, 0 to 3
``axi_awvalid``     out    1
``axi_awready``     in     1
``axi_wdata``       out    256    two record slots, lower slot in [127:0]
``axi_wstrb``       out    32     16 bits per slot, all ones or all zeros
``axi_wlast``       out    1      last beat of the burst
``axi_wvalid``      out    1
``axi_wready``      in     1
``axi_bid``         in     4
``axi_bresp``       in     2      OKAY or EXOKAY is success, else error
``axi_bvalid``      in     1
``axi_bready``      out    1
``axi_arid``        out    4      bin of the read burst
``axi_araddr``      out    48     byte address, 32-byte aligned
``axi_arlen``       out    8      beats minus one, 0 to 3
``axi_arvalid``     out    1
``axi_arready``     in     1
``axi_rid``         in     4
``axi_rdata``       in     256
``axi_rresp``       in     2      OKAY or EXOKAY is success, else error
``axi_rlast``       in     1
``axi_rvalid``      in     1
``axi_rready``      out    1
==================  =====  =====  ==========================================

W beats follow the AW order, and the address of a burst may be issued
before the W beats of earlier bursts have been sent. No W beat is presented
before the address of its burst. Up to 16 write bursts
are outstanding over all IDs. Responses of
one ID must return in order, as AXI4 requires. Responses of different IDs may
return in any order, and the master accepts B and R beats of any ID in any
cycle in which ``axi_bready`` or ``axi_rready`` is high. ``axi_rready`` may
be held low on alternate cycles, because the refill staging SRAM is written
on one phase only. A burst is outstanding from its address handshake until
its last response. A response whose ID has no outstanding burst is accepted
and ignored: it acknowledges nothing, writes no data and is not counted in
``AXIERR``. A write response taken before the last W beat of its burst is
ignored in the same way.

The valid outputs, ``axi_bready`` and ``axi_rready`` fall at the third
``clk_core`` edge after ``rst_core_n`` falls, and none of them rises before
the fifth edge after it rises. ``axi_bready`` rises at that fifth edge and
is high at every other time.

1.5 Register ring (north, clk_ring)
-----------------------------------

==================  =====  =====  ==========================================
Port                Dir    Bits   Function
==================  =====  =====  ==========================================
``ring_i_valid``    in     1      flit valid, no backpressure
``ring_i_flit``     in     50     flit from the previous node
``ring_o_valid``    out    1      flit valid
``ring_o_flit``     out    50     flit to the next node
``ring_node_id``    in     4      this node's number, a static strap
==================  =====  =====  ==========================================

Every valid flit leaves the node exactly one ``clk_ring`` cycle after it
arrives, and flits keep their order. The node has no backpressure.

2. Ring flits
=============

A flit has the fields below.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
[49:46]    node        node that executes the command
[45:44]    cmd         0 none, 1 read, 2 write, 3 reserved
[43]       done        set by the node that executed the command
[42]       error       set with done for an unmapped address or a write to a
                       read-only register, and cleared otherwise, by the node
                       that executes the flit
[41:40]    spare       passed unchanged
[39:32]    address     register address
[31:0]     data        write data, or read data on return
=========  ==========  ======================================================

A valid flit with ``node`` equal to ``ring_node_id``, ``cmd`` 1 or 2 and
``done`` 0 is executed. A read replaces ``data`` with the register's value.
A write updates the register from ``data`` and returns the flit with
``data`` unchanged. Both set ``done``. Every other flit, including a flit
with ``cmd`` 3, passes unchanged. A read and a write of the same register in
consecutive flits take effect in flit order.

3. Registers
============

Registers are 32 bits wide. Bits not listed read as 0 and ignore writes. The
base and size registers are working registers: they take effect only after
a commit and the transfer that follows.

====================  =======  ======  ============  ==========================
Name                  Address  Access  Reset         Contents
====================  =======  ======  ============  ==========================
``ID``                0x00     RO      0x48525201    block identifier
``COMMIT``            0x01     RW      0             write (any data): commit;
                                                     read: [0] transfer busy,
                                                     [1] commit pending
``SEED_LO``           0x02     RW      0             seed[31:0]
``SEED_HI``           0x03     RW      0             seed[63:32]
``STATUS``            0x04     RO      0             [7:0] AXI error seen, one
                                                     bit per bin
``BASE_LO[b]``        0x10+4b  RW      0             [31:7] ring base[31:7]
``BASE_HI[b]``        0x11+4b  RW      0             [15:0] ring base[47:32]
``SIZE[b]``           0x12+4b  RW      0             [11:0] ring size, in
                                                     128-byte units
``GRANTED[b]``        0x40+4b  RO      0             records granted for
                                                     engine b, to the bin or
                                                     to spill
``SPILLED[b]``        0x41+4b  RO      0             records granted to spill
                                                     for engine b
``AXIERR[b]``         0x42+4b  RO      0             error responses with ID b
====================  =======  ======  ============  ==========================

Addresses 0x13+4b and 0x43+4b, and every address not in the table, are
unmapped: a read returns 0, a write has no effect, and both set ``error``.
A write to a read-only register sets ``error`` and has no effect.

The counters wrap at 2^32. ``STATUS[b]`` is 1 while ``AXIERR[b]`` is not 0,
so it is sticky until a core reset clears the counter. Counter registers
read a snapshot of the core's counters. A ring reset clears the snapshot,
and the core's counts show again after the next one.

``COMMIT`` reads bit 0 high from the ring cycle after the commit until the
core has loaded the set and the handshake has returned to idle, and bit 1
high while a commit waits behind a transfer in progress. Bit 0 is also high
during the transfer that answers the core's request after a core reset.
Both read 0 within
30 ``clk_ring`` cycles of the last commit. Counter snapshots are at most
8 ``clk_ring`` cycles old, and ``AXIERR`` at most 9 because of its counting
pipeline.

4. Memory layout of a ring
==========================

The ring of bin b starts at the byte address ``{BASE_HI[b][15:0],
BASE_LO[b][31:7], 7'b0}`` and holds ``SIZE[b]`` x 8 record slots of 16
bytes. Slot s lies at byte offset 16 s. Bytes 0 to 7 of a slot hold the key
and bytes 8 to 15 the payload, little-endian. In a 256-bit beat, the slot at
the lower address is in bits [127:0] (key in [63:0]) and the other in
[255:128].

A burst lies inside one 128-byte unit of the ring: its address is
``base + 128 u + 32 k`` for unit u and first beat k, and it has at most
4 - k beats. A beat's strobe enables the 16 bytes of each slot that the
burst writes.

5. Outcomes where requests meet
===============================

The table lists every place where two requests can meet on one resource,
with the outcome.

==========================================  ====================================
Requests                                    Outcome
==========================================  ====================================
Several lanes to one bin or to spill in     The round-robin pointer of that
one cycle                                   output picks one; the others wait in
                                            H. Between lanes the order is free
                                            within this rule.
Two records of one lane for one engine      Leave in lane order.
A spill grant and a refill write for the    ``spill_count[b]`` takes both
same bin in one cycle                       changes in that cycle.
Refill of the last record and a new record  The new record requests the bin only
for the bin                                 from the cycle after
                                            ``spill_count[b]`` reaches 0, so it
                                            leaves after every refilled record.
A bin full while its ring is full           The record waits in H. It may not
                                            enter the bin while
                                            ``spill_count[b]`` is not 0.
Refill reservation and free bin words       A read burst is issued only when the
                                            bin has a free word for each beat.
Register write during a transfer            The working register changes; the
                                            bank and the core do not.
Commit during a transfer                    Held pending; starts the next
                                            transfer.
Core requests the set during a transfer     Answered by that transfer or the
                                            next one.
Counter read while the core counts          Returns the last snapshot; the
                                            counters in it are of one core cycle.
New base or size while a bin spills         Applied when ``spill_count[b]``
                                            reaches 0; positions restart at 0.
B and R responses of several IDs            Any order across IDs; each ID in
                                            issue order.
Seed change with records in flight          Records already in H keep their
                                            home; later ones use the new seed.
==========================================  ====================================

6. Unit boundaries
==================

The units and the signals between them are fixed here, so that each unit can
be built and tested alone. All are in clk_core unless noted. ``phase`` is a
flop in the top level that is 0 after core reset and toggles every cycle; an
edge at which ``phase`` is 0 before the edge is a write slot of every bin.

6.1 Allocator and crossbar
--------------------------

``hrr_alloc`` takes from each lane ``h_valid[n]`` and ``h_home[n]`` and
returns ``grant[n]``. It keeps, per bin, the word occupancy, the unpaired
flag, the registered full flag, ``spill_count``, the write credits, the
active ring base and size, and per output the round-robin pointer. It drives
the crossbar's select registers. The crossbar (``hrr_xbar``) registers, at
each of the nine outputs, the record chosen from the lanes' A registers, with
a flag that marks the second record of a pair.

6.2 Spill writer
----------------

From the crossbar's spill output: ``spill_valid``, ``spill_bin[2:0]`` and
``spill_record[127:0]``. The writer never refuses a record, because every
spill grant holds a write credit. It returns credits with
``credit_valid``, ``credit_bin[2:0]`` and ``credit_count[1:0]`` (1 or 2) in
the cycle after a beat is read from write staging for the W channel. The
slot is free once read, and a stalled W channel stops the reads. It exports each bin's acknowledged position
``ack_pos[b]``, with a lap bit ``ack_lap[b]`` that toggles when the position
wraps, to the refill reader, and ``ev_axi_err`` pulses for B errors. Without
the lap bit a ring that is exactly full would look empty. ``apply[b]`` never
comes in a cycle with a spill record for bin b.

Write staging is addressed by bin, unit parity and beat. The unit parity is
the low bit of the ring unit, XORed with the lap bit when the ring size is
odd, so that the units on either side of the wrap never share words.

6.3 Refill reader
-----------------

To reserve bin words it drives ``rsv_valid``, ``rsv_bin[2:0]`` and
``rsv_words[2:0]`` (1 to 4), only for a bin whose registered
``free4[b]`` from the allocator is 1; the allocator adds the words in that
cycle. It writes refilled words with ``refill_valid``, ``refill_bin[2:0]``,
``refill_count[1:0]`` (1 or 2 records, first record in [127:0]) and
``refill_word[255:0]``, only in a cycle whose next edge is a write slot. The
bin writes the word at that edge, and the allocator lowers
``spill_count[b]`` by ``refill_count`` at the same edge. It drives
``ev_axi_err`` pulses for R errors.

6.4 Configuration
-----------------

``hrr_cfg_cdc`` gives the core the loaded set (``cfg_seed[63:0]``,
``cfg_base[b][40:0]`` for address bits [47:7], ``cfg_size[b][11:0]``),
``cfg_loaded`` (one cycle, when a set lands) and ``cfg_valid`` (level, low
from core reset until the first load). The allocator keeps a pending flag per
bin and applies the base and size of bin b, with ``apply[b]`` to the spill
writer and refill reader, in the first cycle in which ``spill_count[b]`` is
0. The counters are in ``hrr_cfg_cdc`` and count the pulses
``ev_granted[7:0]``, ``ev_spilled[7:0]`` and ``ev_axi_err[7:0]``.
