=====================================================================
Run a37: the response and crossing RTL laid out from synthesis
=====================================================================

Run a37 builds revision A from commit ed6caa8's RTL with the flow of
commit 51faf70, from synthesis on, on 8 threads. The RTL change matches
an AXI response only to a burst whose address handshake (and, for a
write, last W beat) came at an earlier edge, and masks the crossing's
snapshot take and configuration answer with the port reset stage. The
global route stage repairs slew with half the limit as margin ahead of
its other repairs, and repairs slew and hold once more after them.

1. Synthesis and placement
==========================

The spill writer gains two counts per bin (open AW and open last W, 5
bits each) and the W channel's bin, the spill reader one count of due
beats per bin (7 bits). Synthesis gives 87,687 cells against 86,234 for
the previous RTL (run a20). Placement reads 44.41% utilization with
94,517 cells and no overflow, and `signoff run --early` and the floorplan
check pass on it.

2. Global route stage
=====================

A first try repaired slew with half the limit as margin on global route
parasitics. The resizer then ran the global router again for every
buffer that it put in, and the pass had not ended after 20 minutes, so it
was stopped. The committed stage makes that pass on placement
parasitics, then repairs with 20% of margin on the global route as
before. The table compares the stage's result with run a31's.

==========================================  ==========  ==========
Figure                                      Run a31     Run a37
==========================================  ==========  ==========
leaf trim (delay buffers added)             \-          112
slew repair at half the limit, placement    \-          7,428
parasitics (buffers)                                    buffers in
                                                        2,943 nets
slew repair at 20%, global route            \-          12 buffers
(buffers)                                               in 6 nets
setup before repair, SS                     \-          -81.1 ps
setup after repair, SS                      +4.5 ps     -2.2 ps
hold after repair                           +2.0 ps     +2.1 ps
hold buffers                                5,506       5,822
slew violations left (global route)         \-          0
instances                                   114,033     121,754
overflow                                    none        none
==========================================  ==========  ==========

The one setup miss is the spill reader's new due-beat count of bin 6
(``u_spill_rd.beats_open[34]``, -2.2 ps), which adds the accepted AR's
length to the count in the cycle of the handshake. Global route usage
rose from 25.4% to about 31% of the tracks.

3. Clock on a new global route
==============================

A trial script outside the repository routes the stage's database
globally again and reads ``scripts/check_clock.tcl``'s limits, one corner
per session:

==========  ===============  ===============  ===============
Corner      clk_core skew    limit            insertion
==========  ===============  ===============  ===============
SS          71.9 ps          80 ps            465.2 ps
TT          53.1 ps          60 ps            359.3 ps
FF          50.2 ps          45 ps            302.8 ps
==========  ===============  ===============  ===============

All ten SRAM leads are within their limits. Skew at FF is over its limit,
as in run a31 (49.2 ps). The route started anyway, since the ECO stage's
subtree trim works on the route's own extraction (run a36), which this
record states as a departure from the start condition.

4. Detailed route
=================

The route took much longer than run a34's and used more memory than the
machine holds, so a 16 GB swap file was added during its second pass.

==========================  ==========================================
Figure                      Run a37
==========================  ==========================================
threads                     8
time                        15,508 s (4 h 18 min), of which 4 h 10 min
                            in the router's iterations
peak memory                 47.2 GB (``/usr/bin/time``), 46.1 GB by
                            the router's own count
violations by iteration     58,601; 16,633; 16,430; 2,209; 908; 509;
                            264; 193; 175; 127; 37; 26; 7; 6; 6; 6; 0
markers at the end          0
wire length                 1,339,906 um, 1,442,106 vias
==========================  ==========================================

5. The route's extraction
=========================

The route was extracted (``flow/scripts/extract.tcl``) and read by the
own clock check and by a trial script outside the repository that reads
timing and slew on the extraction, one corner per session. The ECO stage
was not run, because the route ended too late in the session.

==================================  ===============  ===============
Figure                              Run a34 route    Run a37 route
==================================  ===============  ===============
pins over the 320 ps slew limit,    67, worst        6, worst
SS                                  413.7 ps         350.2 ps
setup WNS at SS                     -13.7 ps         -13.5 ps (TNS
                                                     -55.0 ps)
hold WNS, worse of SS and FF        -5.1 ps          -14.5 ps at SS,
                                                     -13.6 ps at FF
clk_core skew at SS, TT, FF         55.7, 55.9,      64.9, 47.0,
                                    61.3 ps          47.2 ps
clk_core insertion at SS            395.9 ps         426.4 ps
==================================  ===============  ===============

The half-limit slew pass took the crossbar's violations from 67 pins to
6, all still crossbar gate inputs (worst ``_107944_/A2``), which the ECO
stage's own slew repair is sized for. Skew at FF is 2.2 ps over its
limit, and SS and TT pass. The worst setup path ends at the allocator's
``spill_room`` of bin 0 (-13.5 ps), then the enables of ingress lanes 2
and 5's H gates. The worst hold paths are a scan hop into bin 4's
``read_address[4]`` (-13.6 ps at FF) and ingress lane 4's skid head.
These are the ECO stage's to repair.

6. ECO stage
============

The ECO stage ran on the route of section 4 and its extraction of section
5, first with the scripts of commit d8a4d47 (run a38) and then with those
of commit c8ebbe2 (run a39), which sizes the driver of a net over the slew limit in place
ahead of repair_design. The leaf arrivals took 252 and 249 s at SS and FF.
Both stages repair the same way apart from that net:

==========================================  ===============  ===============
Figure                                      Run a38          Run a39
==========================================  ===============  ===============
before repair (extraction)                  setup -13.5 ps,  same
                                            hold -13.6 ps
clock trim                                  23 leaves early  same
                                            and 2 late at
                                            FF, 26 delay
                                            buffers added,
                                            2 removed
slew                                        1 BUFx10 on the  driver BUFx2
                                            one net over     sized to BUFx3
                                            the limit        in place, 300.0
                                                             ps worst load
setup repair                                97 cells         same
                                            resized, 9 pin
                                            swaps
hold repair                                 51 buffers       same
after repair (new nets estimated)           setup +10.2 ps,  same
                                            hold +4.0 ps
new or resized cells                        108              108
nets to route                               235              235
stage time, peak memory                     466 s, 6.5 GB    636 s, 6.9 GB
==========================================  ===============  ===============

The one net over the slew limit is a crossbar select net of nine
``OAI22x1`` loads between (123, 85) and (154, 110) um, driven by a BUFx2
at (110.1, 85.9) um; its six loads over the limit are the six pins of
section 5.

7. ECO route
============

The ECO route routes the changed nets and every held net with a low wire
over a changed cell, with all other wires held as special nets, for at
most 30 passes. None of its runs ended clean. The markers lie in the
crossbar band between (110, 80) and (150, 90) um, along the select net.

==================================  ===================================
Run of the ECO route                Violations by pass, end
==================================  ===================================
run a38: 753 nets                   4,650; 1,339; 1,099; 632; 496; 447;
(235 listed, 518 over changed       396; 344; 328; 284; ...; 200 (pass
cells), 115,508 held                17); 476; ...; 227 markers after 30
                                    passes, 196 of them between (110,
                                    80) and (150, 90) um, along the new
                                    BUFx10's net; 2,697 s, 31.1 GB
same, again with every held net     85,029 in the first pass; stopped in
within 2 um of those 227 markers    the second
(4,369 more nets)
run a39: 747 nets                   4,330; 970; 800; 359; 281; 246; 219;
(235 listed, 512 over changed       193; 173; 154; 149; 145; 135; 130;
cells)                              112; 112; 103; stopped after 17
                                    passes, the select net in 48 of the
                                    103 markers
same, held wires counted against    4,358; 945; 779; 416; 320; 264; 232;
the global route's capacity         218; 193; 184; 174; 164; 143; 137;
(a trial)                           122; 117; 112; stopped after 17
                                    passes
same, held nets within 2 um of the  10,753; 5,721; 4,993; 3,848; 3,500;
112 markers of the row above whose  3,213; stopped after 6 passes
pins lie within 10 um routed again
(a trial, 1,716 more nets)
==================================  ===================================

The global route of the ECO route does not count the held nets' special
wires against its capacity: it reported 1,953,533 M2 tracks against
1,403,763 in the global route stage, which sets a 0.25 adjustment on
the same die. A trial script outside the repository therefore summed
the held wires' area over tiles of four global route cells and put a
band of that share of each tile's tracks in as an obstruction for the
global route only (region adjustments of the global router wrapped its
capacities to tens of millions of tracks and were stopped). The global
route then reported 1,694,568 M2 tracks with overflow in a few tiles of
M2 to M6, and the detailed route went as without it, so the guides are
not the cause. The select net's loads lie across the crossbar's busiest
band, where the held wires leave it no route that the router finds
while only the nets round the changed cells may move; the same band kept
505 of run a34's 544 ECO route markers.

No ECO route, finish stage or `make signoff` of this RTL's layout has
ended, and the layout of record stays the detailed route of section 4
with the misses of section 5.

8. ECO route on the whole database (trial)
==========================================

A trial script outside the repository routed run a39's repair on the
whole database instead: it reads the ECO stage's database, in which the
changed nets have no wires and every other net keeps its own, runs the
global router (which routed only the nets without wires, 5,836 um) and
then the detailed router, which keeps the wires it finds clean and works
round the new ones. Its first run stopped after 18 minutes with DRT-1231
(no access point for the scan enable pin of
``u_spill_wr.axi_wdata[15]``, on a net that the repair had not
changed), as the tool notes for an ECO on a routed block foretell; the
second run, with that scan enable net's wire taken away too, passed that
point. Its first pass took 49 min at 8 threads and 47.8 GB (the
machine's memory, with the swap file beside it) and ended with 6,499
violations; the session ended before its later passes, so whether it
converges is not known. The first passes of the held-net routes of
section 7 ended with about 4,300 to 4,700 on a tenth of the memory.

It is a candidate for the ECO route's next form, in place of the route
with the held nets made special, if its later passes converge; it needs
the whole machine, as the detailed route does.
