..
   ----------------------------------------------------------------------------
   fairmont_sar_rev4.rst : revision 4, E kept behind live heads
   ----------------------------------------------------------------------------

================================================
Revision 4: E kept behind the heads of live planes
================================================

1. Defect and repair
====================

Revision 3 moves E to the sequence of an intact cell on a masked plane that
lies 65 to 959 groups ahead of it, so that E keeps up with the far end while
no plane carries its cells. The rule assumed that a masked plane beside a
live plane that carries cells never leads E by that much. The assumption
fails when E already trails the far end after such an interval. In the case
reported, the sender masked its planes 0 and 2 (TX_MASK 0x05) and group G
waited at the receiver for them. About 100 cycles later the receiver masked
planes 1, 3 and 4 (RX_MASK 0x1A), so no plane carried, and E stayed at G.
When the sender cleared its mask about 62 groups later, planes 0 and 2
carried fresh cells again, but plane 0's link took 30 cycles against 2 on
the others. The masked planes' cell of G + 65 arrived first and moved E
past the fresh heads of planes 0 and 2, which were then dropped as stale.
Their data cells never reached ``cout`` and no counter showed them. The
same move could act on an arrival registered a cycle or two before, after
RX_MASK had been cleared.

Revision 4 (``eco/rev4``, on revision 3's patches) changes the rule in
``sar_align.sv`` alone. An intact cell on a masked plane 64 to 959 groups
ahead of E moves E to 32 groups before the cell's sequence, and where live
planes hold far heads, no further than 64 groups before the oldest of them.
No move takes place while a live plane holds a present, ahead or stale
head. The 32 groups cover the cells that a live plane has yet to receive:
its cell of a group comes at most 73 cycles (19 groups) after a masked
plane's, and its 32 slots keep the far end within 31 groups of its oldest
cell. The limit by the oldest far head brings E within 64 groups of the
first fresh heads when the far end cleared its mask while E trailed it by
more than 64 groups, which the move from 64 groups on leaves possible by
the cells still on the masked links. ID reads 0x5341_5204, and the interface
specification states the rule in section "Synchronization".

The move is built in three registered steps, each voided by a change of E:
the arrival, the two candidate sequences (32 before the cell, 64 before the
oldest head), and the nearer of the two against E. A first form took the
nearest far head and the step against E in one cycle, through a five-way
minimum and an adder. It passed the twenty trace runs and the four runs of
revision 3 in simulation, and was replaced before synthesis, because the
path from E through that minimum and back into E is longer than the
alignment loop's. The three-step form adds 22 registers. Synthesis of the
1.2 GHz grade gave 70,337 cells and 20,576 registers against revision 3's
70,147 and 20,554. Its estimate met the 833 ps clock with 5 ps to spare (3 ps
for revision 3), and its latest path ends at E in both.

2. Tests
========

Two runs were added to the two-block bench (``eco/rev4/bench.patch``).
``case_silent_live_planes`` builds the reported input: one-way latencies of
2 cycles, except 30 cycles for data and ``_up`` of plane 0 towards the
receiver, TX_MASK 0x05 at the sender, RX_MASK 0x1A at the receiver 100
cycles later, and TX_MASK 0 when the sender is 57 groups past G, so that
its first fresh group is G + 62. Positions 0 and 2 are required from the
first cell on plane 0 after the clear, and LOST must rise by at least the
248 data cells of groups G to G + 61. ``case_crossed_masks_random`` runs
four rounds of crossed masks with a random order of clearing, 1 to 968
masked groups and 100 to 300 clean groups between rounds.
``case_far_fresh_heads`` puts the masked planes on 48-cycle links and live
plane 1 on a 40-cycle link, and lets the sender clear first in 16 rounds
with holds of 200 to 395 groups, so that the first fresh heads can lie
more than 64 groups ahead of E and reach the two live planes about 38
cycles apart.

With ``+seed=1`` the new run failed on a copy with revision 4's testbench
patch and revision 3's RTL (``make pair-case-rev3``, which expects the
failure)::

    BENCH FAIL cycle 1681: flow 22: cell 1323 (group 330, position 2) missing, cell 1331 came after it

and on revision 4 it passed with the first fresh group 62 past G and LOST
at 882. With the first fresh group at G + 55 to G + 58, revision 3 passed
as well, because plane 0's head arrived before the masked planes reached
G + 65. ``case_crossed_masks_random`` passed on both RTLs (seeds 1 to 12),
so it does not tell them apart. ``case_far_fresh_heads`` passed on revision
4 with seeds 1 to 7 and was not run on revision 3.

A copy of the aligner with a print at each move of E (not kept) showed
which rules the runs reach. In ``case_far_fresh_heads`` E moved 143 times
on masked planes' cells. In 3 of the 16 rounds a live plane held the first
fresh head far ahead, and the limit by the oldest far head bound the move,
which left E exactly 64 groups before that head. Without the limit E
would have moved to 37 to 43 groups before it, so no run shows a cell that
the limit saves. In 2 other rounds both live planes held the far head
before a masked plane's cell moved E, and E was set to it by the rule for
far heads that agree. In revision 3's mask runs and in
``case_crossed_masks_random`` no move took place while a live plane held a
far head.

The figures of revision 3's runs on revision 4's RTL are listed below
(``make cases-rev4``, ``+seed=1``). LOST rises in the mask runs, since E now
trails the masked planes' cells by 32 to 63 groups, and the groups up to
the first fresh heads are released with every plane erased.

==========================  =============  =============
Run                         Revision 3     Revision 4
==========================  =============  =============
case_headless_cells         pass           pass
case_tx_mask_interval       LOST 0         LOST 0
case_rx_mask_interval       LOST 224       LOST 360
case_crossed_masks          LOST 2,677     LOST 2,955
case_silent_live_planes     fails          LOST 882
case_crossed_masks_random   LOST 3,896     LOST 3,924
case_far_fresh_heads        not run        LOST 15,280
==========================  =============  =============

The twenty trace runs (``make traces-rev4``) pass on revision 4.

3. Layout runs
==============

Both grades lay revision 4 out afresh from synthesis with the settings of
revision 3's runs (R33 and R34). R35 first ran in the development build
from commit 40dd001, and then as one ``make signoff`` on a fresh clone of
0027c64 with ``LAYOUT_RUN=R35``. The fresh clone rebuilt release 1.2 to
the byte (final database 8567848c0e4774c2) and the 1.1 GHz grade to the
byte of the development build's (e51752507aa41d0f).

In the development build the 1.2 GHz grade stopped in the ECO. The
reroute of detoured wires took the wires off 37 nets and routed them
again, and the router left 58 violations (32 shorts) at the south edge
near x = 396 um, where SRAM 4's read bus, its repeaters and plane 2's pins
meet::

    [WARNING DRT-9910] 58 violations are left after 30 rounds; this call does not close the route.
    [ERROR RCX-0577] 54 faults of the layout; no parasitics are kept.

The second close round's extraction refused the shorts. On that database
a further routing call moved the count between 4 and 30 over ten passes
without closing, and routing again after taking the wires off all 70 nets
in violation ended no better. ``flow/reroute.tcl`` now makes one further
call where the first leaves violations, and where some remain it does not
write the database, so that the close round's routing, clean and with its
detours, goes on to the second close round. In the fresh clone the
further call ended at 4 violations::

    Violations left: 58, routing again
    Violations left: 4, the close round's wires are kept

The 1.1 GHz grade's reroute was clean at its first call and is unchanged
by the fix. The figures are listed below, in ps, from the flow's final
report for slack and from the project's clock-tree check for insertion.

=====  =====  =========================================  =======  ======  =========  ======
Run    Grade  Change                                     Setup    Hold    Insertion  Cells
=====  =====  =========================================  =======  ======  =========  ======
R34    1.1    revision 3                                 +9.8     +5.4    349.8      87,963
R35    1.1    revision 4                                 +34.6    +12.2   343.4      88,188
R33    1.2    revision 3                                 +6.5     +15.0   344.8      89,952
R35    1.2    revision 4, close round's wires kept       +1.8     +14.1   339.7      90,979
=====  =====  =========================================  =======  ======  =========  ======
