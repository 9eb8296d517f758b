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
=====  =======================  ==========  ========  ===========  ======  =========  =====  ============

Cell area counts standard cells only (the macros add 15,561 um2). Setup
figures are at SS with 5% derates and 30 ps uncertainty, on ideal clocks.
Run a02a is the first placement, without timing repair, and is described in
the record of a02.
