==========================================
Icicle-HRR hash-partitioned record router
==========================================

1. Overview
===========

Icicle-HRR sorts 128-bit records from eight ingress lanes to eight home
engines. Each record carries a 64-bit key and a 64-bit payload. The key,
XORed with a configured seed, is hashed with CRC-32C, and the top three bits
of the CRC name the record's home engine. Records for one engine are buffered
in that engine's SRAM bin and leave on its egress link in the order in which
the allocator granted them. When a bin is full, later records for it are
written through an AXI4 master into a ring in memory and read back in order.
A register-ring node on a separate 100 MHz clock holds the seed, the ring
bases and sizes, and per-bin counters.

The block is built flat in ASAP7 at 943 ps (1.06 GHz) at the slow corner. It
is delivered in two revisions of one netlist: revision A0 at 44% utilization
and revision B0, 17 um shorter, at 48%.

The planned size is about 94,000 cells after synthesis. The first estimate
of 50,000 cells and 17,500 flops came from a register inventory. The built
design holds about 21,800 flops, because the spill engine and the ring node
with its crossing hold twice the flops planned for them, and every flop with
a synchronous reset needs a gate, since no ASAP7 flop has a reset input
(runs a01 and a04). The egress skid depth stays at 3, since depth 2 gives
5.33 records per cycle, so the size was corrected rather than the design.
The table gives the cells of each unit from a hierarchical synthesis of
the current RTL (``make synth-units``, 90,055 cells, where the flat netlist
of run a37 holds 87,687). The closure's RTL changes took the egress skids
from about 15,000 cells to 8,912, since their entries now load through
their clock gates.

================  ======  ======  ==========
Unit              Cells   Flops   Area (um2)
================  ======  ======  ==========
8 ingress lanes   10,608  4,152   1,711
allocator         5,999   963     754
crossbar          9,149   1,172   1,211
8 bins            19,554  4,888   2,700
8 egress skids    8,912   3,104   1,415
spill writer      13,413  2,625   1,770
spill reader      7,773   1,205   951
ring node         4,995   1,029   623
crossing          9,242   2,800   1,370
other             400     53      89
================  ======  ======  ==========

The last row holds the clock gate wrappers, the reset and two-flop
synchronizers, the local reset registers and the top level. The ten SRAM
macros (15,200 um2 in the hierarchical count) are left out.

The ports, registers, ring flits and memory layout are defined in the
interface specification (doc/interface.rst). This document gives the
function, the pipeline, the clocks and resets, the floorplan and the budgets.

2. Function
===========

2.1 Records and hashing
-----------------------

Lane n presents its record on bits [64n+63:64n] of ``ing_key`` and
``ing_payload``. A record is accepted at a rising ``clk_core`` edge at which
``ing_valid[n]`` and ``ing_ready[n]`` are both high.

The hash is the standard CRC-32C (Castagnoli, reflected polynomial
0x82F63B78, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) of the eight
bytes of ``key ^ seed``. Byte 0 is bits [7:0] and is processed first, and
each byte is processed from its least significant bit. The home engine is
bits [31:29] of the final CRC value. The following vectors are used by the
testbench.

==========================  ============  ======
``key ^ seed``              CRC-32C       home
==========================  ============  ======
0x0000000000000000          0x8C28B28A    4
0x0000000000000001          0xC514CFAD    6
0x0123456789ABCDEF          0x65B0D823    3
0xFFFFFFFFFFFFFFFF          0x48674BC7    2
==========================  ============  ======

The CRC-32C of the ASCII string "123456789" is 0xE3069283, which checks the
bit and byte order of any reference implementation.

2.2 Allocation
--------------

A record that has been hashed waits in its lane's H register and requests
one of nine outputs: bin b (its home), or the spill output. Each output
grants at most one request per cycle. A lane holds its record in H until it
is granted, so records of one lane never overtake each other.

Each output keeps a round-robin pointer. The lane granted is the first
requesting lane at or after the pointer, counting upwards modulo 8, and the
pointer then moves to the lane after the granted one. The pointer resets to
lane 0. The order between records that reach one output in the same cycle is
therefore fixed by the pointer, and no other order between lanes is
promised.

The request of the record in H is decided from registered state of its home
bin b, as follows.

=====================================  =====================================
State of bin b                         Request
=====================================  =====================================
``spill_count[b]`` = 0, not full       bin output b
``spill_count[b]`` = 0, full           spill output, if a spill grant is
                                       allowed, else none (the record waits)
``spill_count[b]`` > 0                 spill output, if a spill grant is
                                       allowed, else none (the record waits)
=====================================  =====================================

A spill grant for bin b is allowed only when all of these hold:

1. ``spill_count[b]`` is below the ring capacity of bin b (``SIZE[b]`` x 8
   records). A ring of size 0 therefore disables spill for its bin, and a
   full bin then holds its lanes until a word is freed.
2. Bin b has a free record slot in write staging (a write credit).
3. Bin b is full, or fewer than two bins are in spill state. While two or
   more bins spill, a record for a spilling bin that has free words waits in
   H, so that refill can empty the ring and the bin leaves spill state.

A record for a bin in spill state never enters the bin directly, even when
the bin has free words, because it must follow the records in the ring. A
bin that spills alone and keeps receiving one record per cycle therefore
stays in spill state for as long as its records arrive, and it need not
leave that state for the router to pass 8 records per cycle. While the
conditions of section 2.4 for this steady state hold, none of the three
conditions above refuses its records, and its engine is served through
memory at one record per cycle, which is the engine's full rate.

2.3 Bins
--------

Each bin is one 64 x 256 SRAM. A word holds one or two records. A record
granted to bin b opens a new word, unless the previous cycle's grant to b
opened a word that is still unpaired, in which case the two records share
that word. A record that has no partner by the next cycle is written alone
and uses a whole word. A bin therefore holds 64 to 128 records.

Occupancy is counted in words. A word is in use from the grant that opens
it (or the refill reservation that claims it) until it is read. Bin b is full
when all 64 words are in use and no word opened by the previous cycle's grant
is unpaired. A bin filled at one record per cycle takes exactly 128 records
before it is full. With its engine stalled, a bin with ``SKID_DEPTH`` = 3
also moves two words (four records) into the read-word register and the
egress skid, so it takes exactly 132 records before the first spill grant.

A bin writes its SRAM on even cycles and reads it on odd cycles. The phase is
counted from the end of core reset. A word is read only once it has been
written, so a word reserved for refill waits for its data, and only when
the read-word register and the egress skid can take all of its records. The egress skid
holds ``SKID_DEPTH`` records and drives ``egr_*`` from flops. Only depth 3
is supported. The record counts of this section, the latency of section 3.2
and the rate of section 3.3 hold at depth 3 only, and the block passes 5.33
records per cycle at depth 2 and 4.0 at depth 1.

2.4 Spill and refill
--------------------

``spill_count[b]`` counts the records granted to the spill output for bin b
that have not yet been written back into bin b. Bin b is in spill state
exactly while ``spill_count[b]`` is not 0. The state is set only by a spill
grant and ends in the cycle in which the last refilled record is written
into the bin, so every later grant to the bin follows that record.

The spill writer pairs the records of each bin into 256-bit beats and keeps
them in the write staging SRAM, eight words (sixteen record slots) for each
bin. Each bin's ring in memory is a sequence of 16-byte record slots from a
128-byte aligned base. The write position, acknowledged position and read
position of each ring count record slots and wrap at the ring capacity.
Write staging is indexed by the slot within its ring unit and by the
unit's parity, so its sixteen slots per bin are the two 128-byte ring units
that are being filled. The parity of unit u in lap l is u + l x ``SIZE[b]``
modulo 2, so consecutive units alternate also across the wrap of a ring of
odd size, whose last unit and unit 0 would otherwise share a half.

A burst never leaves one 128-byte ring unit, so no burst crosses the ring
end or a 4 KB boundary. The records of a unit are released for writing when
the unit is filled, or when 16 cycles have passed without a new record for
the bin. A released range is written by one INCR burst of one to four beats
with AWID equal to the bin, and a beat whose other slot is not released is
written with a 16-byte strobe. The remaining slots of a partly written unit
are written later by a second burst. A write credit returns when the beat
that holds the record is read from write staging for the W channel, one
slot freed for each record. Up to two beats can be held between write
staging and the W port, so at most 20 records of a bin are granted to spill
and not yet accepted on the W channel. The credit loop of a bin is 16 cycles
long at most, so one bin spills at one record per cycle.

A write response moves the bin's acknowledged position to the end of the
burst. Refill reads only acknowledged slots, because AXI4 does not order a
read after a write on another channel. A read burst stays inside one ring
unit and covers the acknowledged slots from the read position, so a beat
whose second slot is acknowledged later is read a second time for that slot
alone. Before a read burst is issued, the refill reader reserves one bin word
for each of its beats (a reservation counts in the bin's occupancy, so it can
make the bin full) and one block of four words in the refill staging
SRAM. The 64 staging words form 16 blocks shared by all bins, so up to 16
read bursts are outstanding, which sustains one record per cycle at a read
latency of about 110 cycles. Because each beat already owns a bin word,
staged data can always drain, and a stalled engine cannot block another
engine's refill.

Refilled words are written into their bin through its write slot, one word
every second cycle over all bins, so refill runs at one record per cycle.

A bin that spills alone at one record per cycle takes and returns one
record per cycle for as long as its records keep arriving. In this steady
state each ring unit is filled by eight consecutive records and released by
the eighth. The unit is written by one burst of four full beats,
acknowledged by one response, read back by one burst of four beats and
written into the bin as four words of two records. Write staging takes one
pair write and one W beat read in every two cycles, and the refill bus
carries one of the bin's words every second cycle. At most 14 of the bin's
16 write credits are in use. ``spill_count`` stays at the number of records
granted in one round trip from spill grant to refill, which is about 33
cycles plus the write response and read data latencies of the memory (57
records with the write response 4 cycles after the last W beat and read
data 20 cycles after the read address). That holds when the state
begins with little in the ring. A stall of the engine leaves a backlog in
the ring beyond what the bin can hold, and since records then arrive and
leave at one per cycle, that backlog stays in the ring for as long as the
state lasts.

The steady state holds while all of these are met:

1. No other bin is in spill state.
2. The AXI4 write channels take one beat every second cycle on average. The
   two beats held between write staging and the W port absorb a short
   stall, and a longer one refuses spill grants until write staging has
   caught up.
3. The read latency stays within the one that the 16 refill staging blocks
   sustain (above).
4. The ring holds more records than one round trip and the backlog, so the
   ring capacity never refuses a spill grant (condition 1 of section 2.2).
   Where it does refuse, the lanes wait once and the rate recovers.

If the state begins with the write position inside a unit, or after an idle
release, its first unit can give one burst of fewer than four beats and one
refill word with a single record. The first records of the state reach the
engine one round trip later than direct records would. This delays the
engine once and does not lower its rate.

An error response (SLVERR or DECERR) is counted in the bin's error counter,
once for each B response and once for each R beat that carries it. The
transfer is otherwise taken as complete, and read data with an error are
delivered as received.

The rules of sections 2.2 to 2.4 are model-checked in Murphi (``make
model``) at the smallest size at which requests collide: two bins of two
words, two record slots per beat and per ring unit, two write staging slots
per bin and two refill staging blocks. The message model
(``model/spill_msgs.m``) treats the allocator, bin, spill writer, refill
reader and an AXI4 memory as agents, returns responses in any order across
IDs and lets one engine stop for good. It checks that every record is in
exactly one place, that no message reaches an agent in a state that does
not expect it, that refill returns the record written to each slot, grant
order per destination, ring bounds, ``spill_count`` and the write credits,
and that no state deadlocks. The pipeline model
(``model/alloc_pipe.m``) advances the allocator tables by one ``clk_core``
edge per step and checks ownership, order and bin capacity, and that bins
which spill together leave spill state. At least one of the models fails
with a trace when any of these rules is switched off: the spill gating of
two spilling bins, the write credit, the bin word reservation, positions in
record slots, bin entry only at ``spill_count`` 0 and a new ring only at
``spill_count`` 0.

The writer of the models had to decide what to leave out. A ring unit is
one beat in both models, and the message model has no timing. The pipeline
model returns B and R one cycle after W and AR in issue order, lets each
lane offer records for one bin only, and takes the spill gating to have
failed when two or more bins spill for 12 cycles with none of them full, a
bound that holds only for its fixed latencies. Both models return a write
credit when the W beat is accepted, which is later than the RTL does, so
they cover the same staging slots but not the shorter credit loop. Rates
are therefore outside the models, and the steady state of a bin that spills
alone is shown by the testbench's ``multispill`` run.

2.5 Configuration
-----------------

Software writes the seed, ring bases and ring sizes in the ring node's
working registers, then writes the COMMIT register. A commit copies the
whole working set into a transfer bank and starts a transfer to clk_core.
The bank is held stable until the transfer completes. A commit that arrives
during a transfer is held pending and starts the next transfer when the
current one ends. The bank is copied from the working registers when that
transfer starts, so writes made after the pending commit go with it.

The core loads the set into its shadow registers when a transfer completes.
The new seed applies to every record hashed from the next cycle on. A record
accepted between the commit and the cycle in which ``COMMIT`` reads idle
may be hashed with either seed. A new
base and size apply to bin b at the first cycle in which ``spill_count[b]``
is 0, and in that cycle the bin's write, acknowledged and read positions are
set to 0. Until then the bin keeps its previous ring. No spill grant for the bin is
given in the cycle in which the new ring applies, so the next spilled record
lands at position 0 of the new ring. Every load applies to every bin, with
its base and size changed or not.

Per-bin counters (records granted to the bin or to spill, records granted to
spill, AXI error responses) count in clk_core. They are copied as one
snapshot into clk_ring registers through a free-running handshake, so a
ring read never waits on the core. All counters of one snapshot belong to
the same core cycle.

3. Pipeline and latency
=======================

3.1 Stages
----------

Every stage is a register. The edge numbers below count rising ``clk_core``
edges from the edge at which the record is accepted (edge 0).

=======  ===========================================  ========  ===========
Stage    Register                                     Edge      Region
=======  ===========================================  ========  ===========
I        ingress skid head                            0         west band
H        home and record                              1         west band
A        grant and granted record                     2         crossbar
X        crossbar output                              3         at the bin
P        partner wait, write word and address         4         at the bin
W        SRAM write (even cycles)                     5 or 6    macro
Rd       SRAM read (odd cycles)                       6 or 7    macro
R        read word                                    7 or 8    at the bin
E        egress skid head, ``egr_valid`` high         8 or 9    east band
=======  ===========================================  ========  ===========

Latency is counted from the accepting edge to the first edge after which the
record is on ``egr_*`` with ``egr_valid`` high. With no contention and no
spill it is at most 9 cycles, below the limit of 11. A record waits at most
one cycle for a write slot, and a pair is written when its second record
arrives.

3.2 Latency by case
-------------------

The table gives the latency in cycles of a record with no contention, no
spill and an engine that is always ready, with ``SKID_DEPTH`` = 3. The
stages load at these edges: H 1, A 2, X 3, P 4, W 5 or 6, Rd W + 1,
R W + 2 and E W + 3. "Write slot at edge 5" means that edge 5 is an even
cycle of the bin.

================================================  =============  ============
Case                                              Write slot at  Read slot at
                                                  edge 5         edge 5
================================================  =============  ============
alone (no record for the bin in the next cycle)   8              9
first of a pair                                   8              9
second of a pair                                  9              8
================================================  =============  ============

The worst case is 9 cycles, two below the limit of 11. The spare stages may
be spent on wire stages if placed timing needs them. The testbench measures
every case at both phases and reports the worst as ``FIGURE
latency_cycles``.

3.3 Throughput
--------------

When the eight records accepted in each cycle name eight different engines,
a lane presents its next record only when all eight have been accepted, and
every engine is ready, each lane is granted every cycle, each bin receives one record per
cycle and pairs them, and 8 records per cycle leave the block. A bin needs
the read-word register and its egress skid to hold at least five records to
read one word every two cycles across the credit loop, which sets
``SKID_DEPTH`` to 3. Lanes that present records out of step can hold the
rate below 8. After a stall of one engine, lanes that each present their
next record as soon as they are free fall out of step, and records of one
engine then meet in H.

4. Clocks, modes and resets
===========================

4.1 Clocks and modes
--------------------

The block has two clocks with no phase relation. Both enter on the north
edge. The table gives the periods that the block supports in each mode.
Timing is closed at the shortest, and the crossings hold at any period in
the range.

==========  ===============  ========  =========================================
Clock       func             shift     Contents
==========  ===============  ========  =========================================
clk_core    943 ps to 5 ns   10 ns     lanes, allocator, crossbar, bins,
                                       egress, spill
clk_ring    10 ns            10 ns     ring node, working registers, bank,
                                       mirrors
==========  ===============  ========  =========================================

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. Every flop is a
scan flop. There are 16 chains in clk_core, equal in length within one flop,
and one chain in clk_ring. No chain crosses a clock domain, so no lockup
latch is used. Every register group with an enable is clocked through an
``hrr_clock_gate`` (an ICG cell whose test enable is ``scan_en``).

``scan_en`` reaches every scan flop and clock gate, about 22,000 pins,
through a buffer tree of four levels with at most 24 loads on each buffer
and at most 160 ps of slew at its port. It is not pipelined. It changes
only between shift and capture, with the clocks stopped or at the 10 ns
shift period, and the tree settles within about 0.2 ns at SS, so every pin
has its new value well before the next edge. Capture at the 943 ps
functional period with ``scan_en`` switching between edges is not
supported.

4.2 Clock-domain crossings
--------------------------

Every crossing goes through a two-flop synchronizer (``hrr_sync``), or is
data held stable by a synchronized handshake.

================================  ===================  =====================
Crossing                          Scheme               Data held by
================================  ===================  =====================
configuration bank to core        four-phase request   ring bank, until ack
core request after its reset      synchronized level   core, until loaded
counter snapshot to ring          four-phase request   core snapshot, until
                                                       ack
``ring_node_id``                  static strap         board
``rst_core_n``, ``rst_ring_n``    reset synchronizer   none
================================  ===================  =====================

The core samples the bank in the cycle in which it first sees the request
high, which is at most three ``clk_core`` cycles after the ring raises it,
or four where its synchronizer resolves an edge late. A ring reset holds
the bank for only two ``clk_ring`` cycles (20 ns) after the request rises,
so the functional ``clk_core`` period is at most 5 ns. The core never
loads on a falling edge of the request, so the drop caused by a ring reset
loads nothing.

4.3 Resets
----------

Each reset is active low and asynchronous at its pin. It enters through a
three-stage synchronizer in its own domain, and every flop that is reset
uses synchronous reset, because no ASAP7 scan flop has an asynchronous
reset. The ring domain takes its logic reset from the third stage. In the
core domain the third stage (``u_reset_core.rst_logic``) feeds only a tree
of local reset registers (``hrr_reset_local``), one for each unit instance,
and each unit takes its reset from its own register. The only core reset
nets that cross the die are therefore the third stage's, with one load for
each local register, and the second stage's, which reaches the port
handshake flops. A local register drives at most about 250 reset loads,
counted as the gates that its net enters in the synthesized netlist. A unit
with more loads gets one register for each group of its own structure, and
every copy carries a keep attribute, so that synthesis does not merge the
copies back into one register. All local registers are one stage behind the
third, so every core unit enters and leaves reset at the same edge.

Only control state is reset: valid bits, pointers, counts, flags, the ring
positions and the counters. Records, staging and read words, configuration
shadows, the active ring base and size, the AXI address, ID, length, data and
strobe outputs and all other registers that are qualified by a valid bit
have no reset, and the enables of their clock gates carry no reset term. The
configuration shadows and the active rings can go without reset because a
configuration load follows every core reset and reaches every bin before the
first record can be granted. Two groups of gated registers are reset, and
their clock gates open while their reset is asserted:

- The per-bin counters, because software must read 0 after a core reset and
  ``STATUS`` is sticky until a core reset clears the error counter.
- The ring positions of the spill writer and the refill reader. The reader
  issues a read burst whenever a bin's acknowledged and read positions
  differ, so both must start equal before the configuration load sets them
  to 0 again.

The table lists the local reset registers and the flops that each unit
resets.

============================  =========  =====  ===============================
Unit                          Local      Reset  State held in reset
                              registers  flops
============================  =========  =====  ===============================
ingress lane (each of 8)      1          4      skid entry valid bits, H valid,
                                                ``ing_ready``
allocator                     3          528    round-robin pointers and grant
                                                selects (one register), and per
                                                bin the occupancy, pairing,
                                                full and spill flags,
                                                ``spill_count``, ring room,
                                                write credits and pending ring
                                                (one register for bins 0 to 3,
                                                one for bins 4 to 7)
crossbar                      1          9      X valid bits
bin (each of 8)               1          33     partner wait flags, write and
                                                read addresses, stored words,
                                                read credits, read-word flags,
                                                free skid places
egress skid (each of 8)       1          4      entry valid bits (``egr_valid``
                                                for entry 0), ``taken``
spill writer                  1          819    intake valid, idle timers and
                                                release flags, ring positions,
                                                burst pick, queue and list
                                                state, AW and W state, unread
                                                counts, open AW and last W
                                                counts, credit and response
                                                valids, error pulses,
                                                ``axi_awvalid``,
                                                ``axi_wvalid``, ``axi_wlast``,
                                                ``axi_bready``
spill reader                  1          435    pick and issue state, block
                                                lists and free blocks, ready
                                                and due beat counts, read
                                                positions, response and
                                                refill valids, error pulses,
                                                ``axi_arvalid``,
                                                ``axi_rready``
configuration crossing, core  1          8      handshake flags, snapshot
                                                request synchronizer,
                                                ``cfg_loaded``, ``cfg_valid``
counters                      4          768    granted, spilled and error
                                                counters, two bins for each
                                                register
write phase                   1          1      ``phase``
============================  =========  =====  ===============================

The core therefore holds 36 local reset registers and 2,896 reset flops. The
port handshake flops (``ing_ready``, ``egr_valid``, ``axi_*valid``,
``axi_bready``, ``axi_rready``, ``ring_o_valid``) are reset from the second
synchronizer stage, and each of them is also held in reset while the logic
behind it is in reset, which in the core means its unit's local reset and in
the ring the third stage. A core port therefore closes two ``clk_core``
cycles before the logic behind it enters reset, the ring port one
``clk_ring`` cycle before, and each opens at the earliest at the edge at
which that logic loads its first working value, so that the first transfer
meets running logic. ``axi_wlast`` takes the second stage alone, so that it
is defined as early as ``axi_wvalid``. The handshake flops of the
configuration and snapshot crossings (``config_ack``, ``snapshot_ack``,
``config_request`` and ``snapshot_request``) are also reset from the second
stage. The core takes no snapshot and loads no configuration while the
second stage or its local reset is asserted, so the snapshot stays still
while the ring may still copy it.

Each stage adds one cycle of latency. The table gives the edge of the
domain's clock at which each group loads its reset value after an
assertion, and its first working value after a release, counted from the
first edge that samples the new level at the pin. The synchronizer can
resolve one edge later, which moves every figure of its domain by one.

=============================  =========  =========  =========  =========
Flops                          Core       Core       Ring       Ring
                               asserted   released   asserted   released
=============================  =========  =========  =========  =========
synchronizer stages 1 to 3     1 to 3     1 to 3     1 to 3     1 to 3
local reset registers          4          4          none       none
port handshake flops           3          5          3          4
``axi_wlast``                  3          3          none       none
other reset flops              5          5          4          4
=============================  =========  =========  =========  =========

A port output is therefore defined from the third edge after its reset is
asserted, and the value loaded at that edge is the first that can be judged,
at the fourth. At power-up the outputs are undefined until then. After an
assertion in mid-run the core logic keeps working until the fifth edge and
the ring logic until the fourth, so a transfer in the first three edges is a
real transfer. Data outputs are undefined until their first transfer.

The table gives what each reset does.

===================  ==========================================================
Reset                Effect
===================  ==========================================================
``rst_core_n`` only  Every record, the spill state, the ring positions and the
                     counters are cleared. AXI valid outputs fall within three
                     ``clk_core`` cycles of the assertion, and ``axi_bready``
                     and ``axi_rready`` are low. After the release the core
                     requests the configuration, and ``ing_ready`` stays low
                     until it has been loaded. The ring node keeps its
                     registers and answers with the last committed bank. A
                     request that is already high at the release is
                     acknowledged without a load, and the core's own request
                     fetches the bank again, so the first load comes at least
                     three ``clk_ring`` cycles after the release, unless a
                     commit's transfer starts after the release and answers
                     the request.
``rst_ring_n`` only  The working registers, the bank and the counter mirrors
                     return to their defaults. Flits that arrive from the
                     third ``clk_ring`` edge after the assertion until the
                     third edge after the release are dropped, and
                     ``ring_o_valid`` is low then. A flit within two edges of
                     either transition is either dropped or handled
                     correctly. The core
                     keeps running on its last configuration. A transfer in
                     progress is abandoned without a load.
both                 Both of the above. Whenever the two pulses overlap, the
                     core ends on the default set (seed 0, all ring sizes 0).
                     Pulses that do not overlap act one after the other.
===================  ==========================================================

``rst_core_n`` is also the AXI reset of the master port. The interconnect
must be reset with it, so no response to a transfer issued before the reset
arrives after it.

A reset must pass the stages of its own domain and then hold that domain's
handshake flops at their reset value until the two-stage synchronizer of
the other domain has seen them, which takes two cycles of the other clock
and one more for its unknown phase. For ``rst_core_n`` that is 4 x
``clk_core`` + 3 x ``clk_ring``, and for ``rst_ring_n`` 3 x ``clk_ring`` + 3
x ``clk_core``. The table gives the minimum low time of each reset over
each range of periods, rounded up to whole ``clk_ring`` cycles.

==============================================  ==========  ==========
Periods                                         Core reset  Ring reset
==============================================  ==========  ==========
func, ``clk_core`` 943 ps to 2.5 ns             40 ns       40 ns
func, ``clk_core`` 2.5 ns to 5 ns               50 ns       50 ns
shift, both clocks at 10 ns                     70 ns       60 ns
==============================================  ==========  ==========

At 943 ps the rules give 33.8 ns and 32.8 ns. Once both domains have been
reset, the two resets may be asserted and released in any order and at any
phase.

At power-up the ring node holds no known bank, so ``rst_ring_n`` must be
low for at least 30 ns (three ``clk_ring`` cycles) before ``rst_core_n`` is
released. Otherwise the core can load an unknown configuration. The local
reset stage only delays the core's request by one more cycle, so the rule is
unchanged. In the four-state reset simulation a core release 20 ns after the
ring reset left ``ing_ready`` unknown, and 30 ns passed at every tested
phase.

5. Floorplan
============

The outline was sized at RTL freeze from the cell area of the scan netlist
(after the scan flop swap, before any buffering) plus the ten macros
(33.25 x 46.8 um each), at 44% utilization for revision A, with a width 1.4
times the height. The height is a whole number of row pairs (0.54 um) and
the die has a margin of 2.16 um on every side. Revision B keeps the width
and origin and is 44/48 of revision A's core height, in whole row pairs.
The table gives that outline, from run a04's netlist (14,686 um2 of scan
cells and 15,561 um2 of macros). It is held in the locked limits as a goal
on the die area.

==========  ============  ============  ============  ============  ===========
Revision    Die width     Die height    Core width    Core height   Current
==========  ============  ============  ============  ============  ===========
A0          314.820 um    225.720 um    310.500 um    221.400 um    42.73%
B0          314.820 um    207.360 um    310.500 um    203.040 um    46.60%
==========  ============  ============  ============  ============  ===========

The last column is the utilization of the current scan netlist (13,815.9
um2 of cells, run a20) in the frozen outline. The closure's RTL changes,
a local reset tree with fewer reset terms and the ingress and egress loads
moved into their clock gates' enables, took 870 um2 out of the netlist,
and the outline stayed as frozen.

The regions follow the data flow from west to east.

=====================  ==================  ==================================
Region                 x (share of width)  Contents
=====================  ==================  ==================================
West band              0 to 0.08           8 lanes, lane 0 south
Crossbar               0.08 to 0.37        allocator, A registers, crossbar
South of the crossbar  0.08 to 0.37        spill engine, two staging SRAMs
Bin array              0.37 to 0.94        8 bin SRAMs in two rows
East band              0.94 to 1.0         8 egress skids, engine 0 south
North west             north edge          ring node, clock and reset entry
=====================  ==================  ==================================

A thermal and process monitor sits at the crossbar's expected hot spot. It
takes a 15 x 15 um placement blockage with routing blockages on M1 to M5,
centred at one third of the die width and at half of revision A's height, in
chip coordinates, in both revisions.

The bin SRAMs stand in two rows between 0.37 and 0.94 of the width, bins 0
to 3 south and 4 to 7 north. Each pair is placed MY and R0 so that both
macros' M4 pins face one channel of about 20 um, and the pairs stand back to
back. The north row ends below revision B's core, so the band between the
rows is the same in both revisions. The two staging SRAMs are a facing pair
south of the crossbar.

Ingress pins are on the west edge, egress on the east, AXI4 on the south, and
the ring, clocks, resets and scan on the north. West, east and south pins
lie below revision B's height and keep their coordinates in revision B.
North pins move down with the edge in the same order.

6. Budgets
==========

6.1 Timing
----------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
derates on cells and nets and 10% on the SRAMs, which have only a typical
view. The uncertainty is 30 ps for setup and 8 ps for hold.

=========================  =================================  ===========
Path                       Derivation                         Budget
=========================  =================================  ===========
ingress pin to I register  943 - 500 - 30 - setup              about 380 ps
E register to egress pin   943 - 420 - 30                      about 490 ps
AXI4 pin to register       943 - 380 - 30 - setup              about 500 ps
SRAM clock to R register   943 - 240 - 30 - setup              about 640 ps
H to A (allocation)        943 - 30 - setup                    one cycle
ring pin to register       10000 - 4000 - 30                   about 6 ns
=========================  =================================  ===========

6.2 Clock tree
--------------

``clk_core`` enters on the north edge above the die's centre, and its root
buffer drives a trunk straight down to the top of the tree there. The tree
builder spreads two levels of SLVT buffers (BUFx16f, BUFx12f, at most
100 um apart on M5 wire) over the die down to the leaf buffers. Every
clock gate (ICGx4) stands at the centre of its registers, and a gate whose
registers spread over more than 60 um in width plus height is cloned, one
gate for each part, so that the subtree below a gate is two levels deep and
the gate sees the clock of a leaf. Each buffer of the builder's last trunk
level whose loads spread over more than 60 um is cloned the same way, so
that no clock net reaches far: on global route parasitics such a net's far
end saw 137.6 ps of slew at SS, and its leaf read 40 ps late at SS and 10
ps early at FF (run a25). Clock nets still longer than 80 um get a buffer.

The builder's own delay buffers between the gates and the ungated registers
are removed, because they leave out the gates' subtrees, and every gate
group and then every leaf is delayed towards the latest with BUFx2 buffers
of about 22 ps. The delay that every group below one clock cell needs is
then moved ahead of that cell, as high in the tree as it is common: a
gate's clock, against which its enable is timed, then comes later, and the
delay sits on shared clock paths, where the derates cancel. This took the
delay buffers from 1,771 to 843 (run a25). Each SRAM clock pin hangs on an
early branch through a strong buffer beside the tap and a short chain
there, so that the SRAMs' 50 ps input hold comes from a lead of about 60
ps rather than from delay cells. The ``clk_ring`` tree is left as the tree
builder makes it.

The table derives the insertion delay at SS from the latest register of the
tree stage of run a17 (placement parasitics).

===================================  ===========  ===========
Section                              Delay        Arrival
===================================  ===========  ===========
pin and root buffer                  30 ps        30 ps
trunk to the die's centre (120 um)   63 ps        93 ps
two levels of the tree               100 ps       193 ps
leaf buffer                          30 ps        225 ps
balancing, zero to three BUFx2       0 to 75 ps   up to 290 ps
clock gate                           25 ps        315 ps
two levels below the gate            60 ps        375 ps
===================================  ===========  ===========

The registers' mean is therefore about 365 ps, against 517 ps for the
first tree, whose gates stood up to 99 um from their registers and hung
behind the builder's delay buffers. The clones of the trunk's last level
add one buffer to every path: run a31's tree reads 403.7 ps at SS on
placement parasitics and 427.1 ps on a global route. The 5% derates act on
about 20 ps of each clock path.

The tree is balanced at SS on placement estimates. On the global route a
leaf behind a long wire comes late at FF against leaves balanced by delay
buffers, because wire delay hardly shrinks from SS to FF while a BUFx2's
halves. The global route stage therefore reads each leaf's arrival at SS
and at FF in sessions of one corner (with both corners in one session,
the fast corner's clock read up to 22 ps off on such branches), and gives
a delay buffer to each leaf more than 12 ps early at FF that stays within
30 ps of the mean at SS (89 buffers in run a31). A leaf's arrival moves by
up to 10 ps from one global route to another (runs a31 and a32), so the
ECO stage trims the leaves once more by the same rules on the extraction
of the detailed route, which is the wiring that sign-off reads, and also
takes a delay buffer away above leaves more than 18 ps late at FF.

Scan chains are cut again after the tree, gate by gate and leaf by leaf,
so that most hops join two flops on one leaf and need no hold delay. Hold
is then repaired on the final clock arrivals with the two smallest HB delay
cells (HB1xp67, HB2xp67). Allowed all four, the repair took HB4xp67, which
gave 149 ps at SS on ``egr_ready[0]`` ahead of an egress gate's enable
where at most 20 ps of hold was missing at FF (run a21). Each hold buffer
must leave 100 ps of setup slack on placement parasitics, which read about
40 ps better than the global route, and the global route stage repairs
hold a second time on its own parasitics with 20 ps. After each repair only
the changed nets are routed again, so that the clock nets keep their
global routes. Run a31 meets setup (+4.5 ps) and hold (+2.0 ps) on global
route parasitics with 5,506 hold buffers, of which 3,532 are on port
inputs: their minimum input delay is 0 at the registers' mean arrival.
Its register skew on a new global route reads 45.9, 52.8 and 49.2 ps at
SS, TT and FF, so the skew at FF is still open.

The table gives the limits that ``scripts/check_clock.tcl`` applies to the
final layout. Skew is the spread of arrival over all registers of one
clock, SRAMs left out, insertion delay is their mean arrival, and the SRAM
lead is measured against the clk_core mean. The port registers must also lie within 30 ps
of the mean at every corner, which sign-off checks.

========  ============  ==============  ============  ==============  =============
Corner    clk_core      clk_core        clk_ring      clk_ring        SRAM lead
          skew          insertion       skew          insertion
========  ============  ==============  ============  ==============  =============
SS        80 ps         700 ps          60 ps         450 ps          30 to 90 ps
TT        60 ps         500 ps          45 ps         350 ps          20 to 70 ps
FF        45 ps         400 ps          35 ps         250 ps          15 to 60 ps
========  ============  ==============  ============  ==============  =============

The skew limits bound the hold delay that a short path between any two
registers can need, and the insertion limit at SS keeps the 5% derate on
the clock path within 35 ps.

6.3 Power grid
--------------

Rails on M1 and M2 follow the rows. Straps on M5 (vertical) and M6
(horizontal) carry current to the rails and over the macros, whose M4 supply
pins connect to M5. The mesh on M8 (horizontal) and M9 (vertical) carries the
block's supply pins. M7 holds only the vias between M6 and M8. Signal
routing uses M1 to M7. The static drop must stay within 3% of the supply on
each of VDD and VSS at the workload's power, with each SRAM counted as
6 mW.

The drop is checked at the typical corner, at which sign-off also takes the
workload's power, so the supply is 700 mV and the budget 21.0 mV on each
net. Run a15, the last whole sign-off, gave 142.9 mW, which is 204.1 mA,
or 2.97 uA/um2 over the 68,745 um2 core. Over an SRAM the density is
8.27 uA/um2, since the ten SRAMs drew 90.1 mW of run a08's 139.5 mW with
their 6 mW each included. Each span is taken as a uniformly loaded strap fed
at both ends, whose largest drop is I x R / 8, because every span ends at a
connection to the level above. Only one M6 strap in four of each net lies
under an M8 strap and is fed through M7, every 10.8 um. The M5 straps
therefore span 21.6 um between fed M6 straps, and the other M6 straps carry
almost no current under an even load. The M9 straps are the block's pins
and are held at the supply by sign-off. The kit's technology LEF gives no
resistance for any layer or via, so the sheet resistance is the platform's
resistance per unit length of a minimum-width wire times that width, with
M7's figure for M8 and M9, which have none. The vias are left out, because
their cut counts have not been read from the layout.

The table gives, for each level, the band of core that one strap feeds, the
current that it carries over one span at the mean density, and the drop at
the mean density and over an SRAM, where there are no rails.

====================  =====  =====  =====  =====  ============  =====  =======  =====  =========
Level                 Width  Pitch  Band   Span   Sheet         Strap  Current  Drop   Drop over
                      (um)   (um)   (um)   (um)   (ohm/sq)      (ohm)  (uA)     (mV)   SRAM (mV)
====================  =====  =====  =====  =====  ============  =====  =======  =====  =========
M1 and M2 rails       0.018  0.54   0.54   5.4    1.268, 0.832  150.7  8.7      0.16   0
M5 straps             0.12   5.4    5.4    21.6   0.463         83.4   346      3.61   10.06
M6 straps under M8    0.288  5.4    21.6   10.8   0.380         14.2   693      1.23   3.43
M8 straps             1.6    21.6   21.6   21.6   0.401         5.41   1,385    0.94   2.61
M9 straps (pins)      1.6    21.6                 0.401                         0      0
Sum                                                                             5.94   16.10
Budget, 3% of 700 mV                                                            21.00  21.00
Margin                                                                          15.06  4.90
====================  =====  =====  =====  =====  ============  =====  =======  =====  =========

Sign-off measured 12.7 and 15.3 mV (1.81% and 2.19%) on VDD and VSS in run
a09, and 13.7 and 17.0 mV (1.96% and 2.43%) in run a15. The estimate at the
mean density is less than half of that, because the drop peaks over the
SRAMs, which draw about 65% of the power on 23% of the core. Over an SRAM
the estimate is 16.1 mV, within the measured range, and the M5 straps give
10.1 mV of it. The estimate is the same for both nets and leaves out the
vias, so it does not explain why VSS reads 2.7 to 3.3 mV higher than VDD.
