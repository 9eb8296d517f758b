==================
Icicle-HRR runs
==================

1. Run table
============

The table lists every run that decided something, with the stage that it
reached. A dash means that the stage which gives the figure was not reached.
Each run has a record of its own in this folder.

=====  =======================  ==========  ========  ===========  ======  =========  =====  ============
Run    Source                   Stage       WNS (ps)  TNS (ps)     Hold    Overflow   DRC    Cell area
=====  =======================  ==========  ========  ===========  ======  =========  =====  ============
a01    working tree, RTL v1     synthesis   \-        \-           \-      \-         \-     11,562 um2
a02a   working tree, flow v1    placement   -187.4    -43,783.7    \-      \-         \-     14,553 um2
a02    commit 4d34763           placement   -3.5      -4.3         \-      none       \-     14,553 um2
a03    copy of a02              gl. route   -49.9     \-           -65.2   none       \-     \-
a04    commit 5e15793           placement   -42.2     -20,933.7    \-      none       \-     16,075 um2
a05    copy of a04              clock tree  -52.6     -29,521.9    -114.4  \-         \-     \-
a06    commit 7c0feff           gl. route   -558.3    -141,603.3   -56.1   none       \-     \-
a07    commit 40ac5ae           gl. route   -51.1     -3,022.4     -150.8  none       \-     \-
a08    commit 51a059f           GDS         -56.9     -19,200      -132.2  none       0      18,025 um2
a09    commit e030e02           GDS         -85.9     -25,880      -48.6   none       0      18,902 um2
a10    copy of a09              ECO repair  -14.3     \-           +2.0    \-         \-     \-
a11    commit 123d4b4           route       -88.5     \-           -94.8   none       0      \-
a12    commit 507353b           ECO route   -79.1     \-           +2.0    \-         7,120  \-
a13    commit de8e9fc           ECO repair  -46.2     \-           +2.0    \-         \-     \-
a14    commit de8e9fc           ECO route   \-        \-           \-      \-         1      \-
a15    commit 0f27a7d           GDS         -51.3     -2,614       -8.9    \-         1      18,787 um2
a16    commit 3a5865e           ECO2 route  -77.5     -3,751       +0.6    \-         25     \-
b01    commit 25f6bd9           placement   -47.1     -28,603.6    \-      none       \-     15,818 um2
a17    commit aff5ba3           clock tree  -110.4    -9,122.9     +3.1    \-         \-     \-
a18    commit 7432e40           clock tree  -112.0    -189.6       +2.7    none       \-     \-
a19    commit 6c1c5f0           gl. route   -58.0     -1,134.7     -30.1   none       \-     \-
a20    commit 69c90a8           gl. route   -75.0     -2,932.6     -8.8    none       \-     \-
a21    commit fea7c59           gl. route   -73.9     -4,091.1     -3.5    none       \-     \-
a22    working tree             gl. route   -65.9     -5,028.0     -11.6   none       \-     \-
a23    working tree             gl. route   -21.6     -243.7       -4.6    none       \-     \-
a24    working tree             gl. route   -18.7     -1,007.6     +1.3    none       \-     \-
a25    working tree             gl. route   -34.6     -270.3       -4.3    none       \-     \-
a26    working tree             gl. route   -2.1      -2.1         +0.7    none       \-     \-
a27    working tree             gl. route   -11.0     -32.0        -4.6    none       \-     \-
a28    working tree             gl. route   -18.9     -141.9       -7.0    none       \-     \-
a29    working tree             gl. route   -26.2     -167.3       -19.2   none       \-     \-
a30    working tree             gl. route   -9.2      -143.6       -1.8    none       \-     \-
a31    commit e68c3ea           gl. route   +4.5      0            +2.0    none       \-     \-
a32    working tree             gl. route   +5.4      0            +1.9    none       \-     \-
a33    working tree             gl. route   \-        \-           \-      \-         \-     \-
a34    copy of a31, 3bfaa44     GDS         -19.6     -362.7       -9.8    \-         544    16,860 um2
a35    copy of a34, d3b589c     ECO route   \-        \-           \-      \-         \-     \-
a36    copy of a34, 4ca9f95     ECO repair  +9.1      \-           +4.0    \-         \-     \-
b02    commit c38e8d9           gl. route   -16.3     -41.1        +1.6    none       \-     17,171 um2
a37    commit 51faf70           route       -13.5     -55.0        -14.5   none       0      \-
b03    commit d8a4d47           gl. route   -3.0      -3.0         +2.1    none       \-     \-
a38    copy of a37, d8a4d47     ECO route   +10.2     \-           +4.0    \-         227    \-
a39    copy of a37, c8ebbe2     ECO route   +10.2     \-           +4.0    \-         103    \-
b04    commit 2f8d74a           placement   \-        \-           \-      \-         \-     \-
a40    commit 2f8d74a           route       \-        \-           \-      none       0      \-
b05    copy of b04, d8edecc     gl. route   -3.0      -3.0         +2.1    none       \-     \-
a41    copy of a40, 6fe0417     GDS         -12.9     -81.3        -6.9    none       0      \-
a42    copy of a41, 6d8ec92     GDS         +2.2      0            +2.0    none       0      \-
a43    commit 6d8ec92           gl. route   -2.2      -2.2         +2.1    none       \-     \-
=====  =======================  ==========  ========  ===========  ======  =========  =====  ============

Cell area counts standard cells only (the macros add 15,561 um2). Setup
figures are at SS with 5% derates and 30 ps uncertainty, on ideal clocks.
Run a02a is the first placement, without timing repair, and is described in
the record of a02. Run a03 reached global routing on a copy of the placed
database of a02. Its setup and hold figures are at SS after global routing,
with a propagated clock. Run a05 gives the figures after the clock tree and
its repair, and runs a06 and a07 those after global routing and its
repair, at SS for setup and at SS and FF for hold. Detailed routing of run
a06 was stopped in its second iteration. Run a08 gives sign-off's figures
on the routed and extracted layout, with hold the worst of SS, TT and FF,
and its DRC column counts the router's markers; run a09 gives its whole
sign-off run's figures in the same way. Its clock tree is legalized while
it is balanced. Run a10 gives the ECO
stage's figures after its repair on run a09's extracted layout, before
routing, which did not finish; its tree trials are in its record. Run a11
routed run a10's global route in detail and gives the figures on its
extracted layout before the ECO stage, at SS for setup and at FF for hold. Runs a12
and a13 ran the ECO stage on run a11's route and give its figures after
repair, before routing, on extracted parasitics for unchanged nets and
placement estimates for new ones; run a12's DRC column counts the markers
of its route of the changed nets after eight passes, when it was stopped,
and run a13's route has not run. Tree trial t9 is in the record of runs
a12 and a13. Run a14 routed run a13's repair in whole and was stopped in
pass 53 with one marker, which its DRC column counts; it saved no
database. Trial t11 is in its record. Run a15 routed the same repair for
30 passes, ended with one marker, which its DRC column counts, and gives
its whole sign-off run's figures. Run a16 ran the second ECO round on run a15's route and gives
the finish stage's own figures on its routed and extracted layout, read
on a scratch copy without sign-off, at SS for setup and the worse of SS
and FF for hold; its DRC column counts its route's markers after thirty
passes (not run a15's short, which the round leaves in place). Its
repair read -17.8 ps before routing. Trials t12 to t15 are in its record. Run b01 placed revision B from
the same netlist as run a15, on four threads; its cell area counts the
tap cells too. Runs a17 to a20 are the closure of revision A with new RTL
and a new clock tree. Run a17 (RTL with the core reset tree alone) and run
a18 (the whole closure RTL) give the tree stage's figures on placement
parasitics, at SS for setup and at FF for hold, and their global routes
were stopped for the next run; tree trials c1 to c9 and t16 are in run
a17's record. Run a19 reran run a18's tree stage and global route with the
scan hop nets buffered and gives the global route stage's figures after
its repair, at SS for setup and the worse of SS and FF for hold; run a20
does the same for the RTL with the egress change and the global route
stage that balances the leaves again on its parasitics. Runs a21 to a33
(record ``runs/a21_groute.rst``) all start from run a20's placement and
give the global route stage's figures after its repair, at SS for setup
and the worse of SS and FF for hold. Runs a22 to a30 ran the scripts of
commit fea7c59 with the changes that the record names, one run after the
other, run a31 the committed scripts named in its row, run a32 those of
commit e68c3ea with the leaf trim's limits changed, and run a33 those with
a second trim, which stopped in the global router and wrote no database.
Runs a34 to a36 (record ``runs/a34_route.rst``) start from run a31's
global route database. Run a34 routed it in detail (no marker) and ran
the ECO and finish stages of commit 3bfaa44; it gives the finish stage's
own figures on its routed and extracted layout, at SS for setup and the
worse of SS and FF for hold, its DRC column counts the ECO route's
markers, and its cell area leaves out tap and filler cells. Run a35 ran
the ECO stage of commit d3b589c on run a34's route and was stopped in the
first pass of its ECO route. Run a36 ran the ECO stage of commit 4ca9f95
on the same route and gives its figures after repair, before routing;
its ECO route had not ended when the records were written. Run b02 built
revision B through the global route stage and gives that stage's figures
after its repair; its cell area leaves out tap cells (record
``runs/b02_groute.rst``). Run a37 builds revision A from synthesis with
the RTL of commit ed6caa8 and the flow of commit 51faf70, and gives the
figures of its detailed route's extraction, before any ECO, at SS for
setup and the worse of SS and FF for hold (record ``runs/a37_layout.rst``).
Run b03 builds revision B from synthesis with the same RTL and the
scripts of commit d8a4d47 and gives the global route stage's figures
after its repair (record ``runs/b03_groute.rst``). Runs a38 and a39 ran
the ECO stage on run a37's route with the scripts of commits d8a4d47 and
c8ebbe2 and give its figures after repair, before routing; their DRC
column counts the markers of their ECO routes, run a38's after 30
passes and run a39's after 17 passes, when it was stopped (record
``runs/a37_layout.rst``, sections 6 and 7). Run a40 rebuilt revision A
from synthesis in an empty build folder with the scripts of commit
2f8d74a, whose stages through the ECO repair are those of run a39, and
run b04 revision B through placement beside it (record
``runs/a40_rebuild.rst``); every figure that they print matches runs a37
and b03 up to the route's end, whose wire length and vias differ from
run a37's record by under 1%; its timing figures have not been read. Run
b05 built revision B from run b04's placement through the global route
stage, with the same figures as run b03. Run a41 ran the ECO stage and
the whole-database ECO route of commit 6fe0417 on run a40's route and
finished it; its figures are sign-off's slack check on the finished
layout (``signoff run --only timing``), hold the worst of SS, TT and FF,
and its DRC column the ECO route's markers (record ``runs/a41_eco.rst``).
Run a42 ran the swap stage of commit 6d8ec92 on run a41's ECO route and
the finish stage on its result; its figures are the swap stage's own
three-corner session on the ECO route's extraction (hold the worst of
SS, TT and FF), which the finish stage's session repeats, not sign-off's,
which did not run on it (record ``runs/a42_swap.rst``).
Run a43 rebuilt revision A from synthesis with the scripts of commit
6d8ec92 and gives the global route stage's figures after its repair,
the same as runs a37 and a40; its detailed route was stopped in its
second iteration, since it would have ended after the round (record
``runs/a43_rebuild.rst``).
