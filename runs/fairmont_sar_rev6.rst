..
   ----------------------------------------------------------------------------
   fairmont_sar_rev6.rst : revision 6, far heads and timeout marks
   ----------------------------------------------------------------------------

=============================================================
Revision 6: agreeing far heads and the timeout's down marks
=============================================================

1. Defect and repair
====================

While synchronized, revisions 1 to 5 set E to the sequence of far heads as
soon as they agree, and no decision releases a group meanwhile. Neither
step looks at the heads that other live planes hold before that sequence.
After an interval in which no plane carried the far end's cells, E trails
the far end by up to 63 groups (the move by masked planes' cells), or by
more where cells of the masked planes failed their check. The group at E
then waits up to one timeout for live planes that the far end still masks,
and the far end's agreeing heads can arrive in that wait while the
carriers' fresh heads are held. After the jump those heads lie 1 to 64
groups behind E, so they are stale and dropped, and the cells in them never
reach ``cout``.

Two inputs show it. In the first, the far end writes TX_MASK 0x16 on links
of 44 to 48 cycles for planes 1, 2 and 4 and up to 4 cycles for planes 0
and 3, and this block writes RX_MASK 0x09 8 groups later. When this block
clears RX_MASK 135 groups later, planes 0 and 3 hold fresh heads about 50
groups ahead of E, and the group at E waits for planes 1, 2 and 4. The far
end clears its mask about 24 groups later, its first cells on planes 1, 2
and 4 agree about 72 groups ahead of E before the timeout, E is set to
them, and planes 0 and 3 drop 22 groups of fresh cells. This input loses
cells on revisions 4 and 5, so also in release 4.0. In the second, plane 0
alone carries (TX_MASK 0x1E, RX_MASK 0x01), its cells of 38 groups fail
their check, and the far end clears its mask 25 groups after this block
cleared RX_MASK. Plane 0's fresh heads lie 85 groups ahead of E, and the
agreeing heads of planes 1 to 4 arrive before the timeout, at which
revision 5 would take E from plane 0's oldest far head. E is set to the
agreeing heads and plane 0 drops its 25 groups of fresh cells.

Revision 6 (``eco/rev6``, on revision 5's patches) changes the one rule
in ``sar_align.sv`` and adds no register. Agreeing far heads move E only
once every live plane holds a head and none is present or ahead, and E is
then set to the oldest head, the one that every other head lies at most
64 groups in front of, or to the agreed sequence where no head is the
oldest. A live plane without a head, which may still receive a cell of an
earlier group, keeps the move back until the timeout, where revision 5's
rule takes E from the oldest far head. While a head is present or ahead,
the groups up to the far heads are released with their planes erased, as
for any far head. The move of E by masked planes' cells already stops at
a present, ahead or stale head and stays 64 groups behind the oldest far
head, and the timeout's move takes the oldest head, so neither passes a
held head. ID reads 0x5341_5206, and the interface specification states
the rule in section "Synchronization".

2. Tests
========

Two runs were added to the two-block bench (``eco/rev6/bench.patch``),
each with ALIGN_TIMEOUT 192 and the receiver synchronized throughout.
``case_receiver_clears_first`` puts the planes that the sender masks on
links of 44 to 48 cycles and the others on links of 1 to 4 cycles (the
link model takes no less than one). The sender masks its planes, the
receiver masks the others 8 groups later, and after the given interval the
receiver clears RX_MASK first and the sender clears TX_MASK some groups
later. ``case_sender_clears_early`` follows ``case_failed_masked_cells`` on
links of 2 to 6 cycles: the carrying planes' cells fail their check for 33
to 80 groups while the receiver masks them, the receiver clears RX_MASK in
a pause of the sender, and the sender clears TX_MASK 5 to 30 groups after
it resumes. Every cell that a carrying plane sends after the receiver's
clear must leave ``cout`` in order, every position from the sender's first
cell on its masked planes, and LOST must rise by at least the masked data
positions of the fresh groups. The rounds are listed below.

=====  ==========================  =======  =======  ==========================
Round  Run                         TX_MASK  RX_MASK  Clear distance, interval
=====  ==========================  =======  =======  ==========================
0      case_receiver_clears_first  0x16     0x09     24 groups, 135 groups
1      case_receiver_clears_first  0x0D     0x12     24 groups, 135 groups
2-5    case_receiver_clears_first  random   random   8-30 groups, 64-200 groups
6      case_receiver_clears_first  random   random   1-2 groups, 64-200 groups
0      case_sender_clears_early    0x1E     0x01     25 groups, 38 failed
1      case_sender_clears_early    0x0F     0x10     25 groups, 38 failed
2-5    case_sender_clears_early    random   random   5-30 groups, 33-80 failed
=====  ==========================  =======  =======  ==========================

In the random rounds of the first run the sender masks three or four
planes, and in those of the second one or two planes carry. Round 1 of the
second run carries on the parity plane alone, so it delivers no cell and
is checked by LOST only.

With ``+seed=1`` both runs stop in round 0 on a copy with revision 6's
testbench patch and revision 5's RTL (``make pair-case-rev5``, which
expects the failure)::

    case_receiver_clears_first FAIL  BENCH FAIL cycle 1648: flow 10: cell 1157 (group 289, position 0) missing, cell 1165 came after it
    case_sender_clears_early FAIL    BENCH FAIL cycle 1808: flow 29: cell 1261 (group 315, position 0) missing, cell 1347 came after it

Seeds 2 and 3 fail in round 0 of both runs as well, at position 0 or 3.
A copy with revision 4's RTL and the testbench patches of revisions 5 and 6,
made by hand and not kept, failed with the same two lines, so release 4.0
loses these cells as well.
On revision 6 both runs pass with seeds 1 to 3. In round 0 of
``case_receiver_clears_first`` the carrying planes' first fresh group
reached the receiver 50 groups ahead of E, and the sender's first group on
its masked planes 78 groups ahead of E, 158 cycles later and so before the
timeout. LOST rose by 259: about 200 from the groups up to the fresh heads,
released with every plane erased, and 56 from the 28 fresh groups with
positions 1 and 2 erased. In ``case_sender_clears_early`` LOST rose by
exactly the masked data positions of the fresh groups in rounds 0 to 3,
as it must when the new E passes the failed groups uncounted. The figures
of seed 1 are listed below.

=====  ====================================  ====================================
Round  case_receiver_clears_first            case_sender_clears_early
=====  ====================================  ====================================
0      LOST 259 (at least 56), 28 groups     LOST 90 (at least 90), 30 groups
1      LOST 289 (at least 87), 29 groups     LOST 124 (at least 124), 31 groups
2      LOST 303 (at least 84), 28 groups     LOST 60 (at least 60), 20 groups
3      LOST 261 (at least 78), 26 groups     LOST 48 (at least 48), 24 groups
4      LOST 316 (at least 56), 28 groups     LOST 90 (at least 87), 29 groups
5      LOST 323 (at least 90), 30 groups     LOST 70 (at least 62), 31 groups
6      LOST 249 (at least 18), 6 groups      --
Total  LOST 2,000, 17,710 cycles             LOST 482, 13,882 cycles
=====  ====================================  ====================================

The groups column counts the fresh groups, which only the carrying planes
carried. The runs have these weaknesses:

* Round 0 of each run is what catches revision 5. A random round reaches
  the fault only where the far heads lie more than 64 groups ahead of E
  and arrive before the timeout. Run alone (``+round=``), rounds 2, 3 and
  6 of the first run with seed 1 and rounds 2, 4 and 5 of the second with
  seed 2 pass on revision 5, and the run stops at its first failure, so
  no later round runs on revision 5. A round run alone draws other random
  values than in the whole run.
* LOST is checked as a lower bound over the fresh groups. The number of
  groups from the old E up to the fresh heads, and REBUILT and ERASED, are
  not checked, and nor is how far E moved.
* A cell whose first beat leaves the sender in the cycle in which RX_MASK
  changes is not required.
* The link latencies change between rounds, after the bench has drained,
  which no earlier run did.

The move of E by masked planes' cells had one more gap in its tests.
Sign-off's mutant check on revisions 5 and 6 left one survivor, the
term that lets that move go ahead beside live planes' far heads inverted
in ``u_align.follow_due`` (29 of 30 caught). No run reached a live plane
with far heads while masked planes' intact cells moved E. Revision 6's
testbench adds ``case_masked_beside_far_heads``
(``eco/rev6/align_bench.patch``), which the sign-off bench's ``resync``
run calls at its end. Planes 0 and 1 are masked here and plane 4 at the
far end, planes 2 and 3 lose their links for 100 groups while every cell of
the masked planes fails its check, and when the links are back the first
heads of planes 2 and 3 are far. The next intact masked cell must move E
to 64 groups before them, so that the 64 groups up to them leave with
every plane erased. The run requires LOST to rise by exactly 384, ERASED2
and ERASED3 by 64 and RX_CELLS by 128. It passes on revisions 5 and 6, and
on a copy of revision 6 with the mutation (not kept) it read LOST up by
128 and ERASED2 and ERASED3 unchanged, and failed. With it the check
caught 30 of 30 on revision 6 in a development run of the function
checks. With ``+seed=1`` the ``resync`` run takes 72,626 cycles on
revision 5, 72,643 on revision 6 without the new case and 80,333 with it.
The case covers one mask layout only, with the links of 8 to 16 cycles
that ``resync`` uses.

3. Other runs
=============

The table below lists the own runs with ``+seed=1`` on revision 5, on
revision 6 as first written, and on revision 6 with the down marks of
section 4 (``make cases-rev6``).

============================  =============  =============  =============
Run                           Revision 5     Revision 6     With marks
============================  =============  =============  =============
case_headless_cells           pass           pass           pass
case_masked_beside_far_heads  pass           pass           pass
case_timeout_marks_far_heads  --             --             pass
case_tx_mask_interval         LOST 0         LOST 0         LOST 0
case_rx_mask_interval         LOST 360       LOST 360       LOST 360
case_crossed_masks            LOST 2,955     LOST 2,955     LOST 2,955
case_silent_live_planes       LOST 882       LOST 882       LOST 882
case_crossed_masks_random     LOST 3,924     LOST 3,924     LOST 3,924
case_far_fresh_heads          LOST 15,280    LOST 15,280    LOST 15,280
case_failed_masked_cells      LOST 2,803     LOST 2,817     LOST 2,775
case_receiver_clears_first    fails          LOST 2,000     LOST 2,000
case_sender_clears_early      fails          LOST 482       LOST 482
============================  =============  =============  =============

Only ``case_failed_masked_cells`` moves, in rounds 3 to 5 (LOST 312, 12
and 9 on revision 5, 318, 16 and 13 on revision 6), and it passes on both.
In its rounds 3 and 4 the fresh heads agree on three or four planes while
the planes that the sender still masks hold none, so revision 5 moved E at
once and revision 6 waits for the timeout before it takes E from the
oldest head. A trace of both revisions with ``+trace`` showed the first
fresh cell of round 3 (cell 10097) leaving ``cout`` at cycle 12077 on
revision 6 against 11887 on revision 5, 190 cycles later. The run clears
the sender's mask after a count of groups at the receiver, so the sender's
plane 3 resumed at group 785 on revision 6 against 779 on revision 5, and
six more groups were released with position 3 erased. From there the
traffic of the two revisions differs, so the later rounds were not
compared cell by cell.

The wait came from the down marks. When the timeout set E to the oldest
far head, the planes without a head were not marked down, although section
"Release, Timeout and Down Marks" says that they are, so the first group at
the new E waited one more timeout for them. Section 4 mends it, and the
last column of the table gives the runs after that mend.

The twenty trace runs (``make traces-rev6``) pass with the same figures
as on revision 5. The sign-off bench's function checks passed on revision
6 in development runs, before and after the new case. With ``+seed=8`` the
``resync`` run fails on revisions 5 and 6 alike, at cycle 9660 with "64
cells delivered before the aligner was synchronized", in the simulator and
in a second four-state run. Its cause is given in
``runs/function_bench_seeds.rst``.

4. Down marks at every decision of the timeout
==============================================

The alignment timeout decides in three ways: it releases the group at E
with the planes that hold no head erased, it sets E to the oldest far head
when only far heads are held, or it drops far heads that lie more than 64
groups apart and gives up the sequence. Revisions 5 and 6 as first written
marked the planes without a head down at the release only::

    plane_down <= ~plane_up | (plane_down & ~head_valid) | (lapsed & {PLANES{release_group}});

After a move of E to the oldest far head, the live planes without a head
were therefore neither doubtful nor erased at the new E, and its group
waited a whole new timeout for them. With one block receiving from the
testbench's far end, ALIGN_TIMEOUT 1000, RX_MASK 0x01, the far end's
TX_MASK 0x1E and plane 0's cells of 60 groups failing their check, STATUS
read 0x0000_83FF after the move (no marks), and the first cell of the
group at the new E left ``cout`` 2,015 cycles after its head on plane 0,
two timeouts. No cell was lost, and the far end waited on its credits
meanwhile.

The mend widens the term to every decision of the timeout
(``release_group | take_far | give_up``) in ``eco/rev6/rtl.patch``, so
revision 6 keeps its ID. At the move the empty live planes are marked and
doubtful, they settle at their lag bound beside each other, and the group
leaves within 124 cycles of the decision.

``case_timeout_marks_far_heads`` (``eco/rev6/align_bench.patch``, also
called at the end of the sign-off bench's ``resync`` run) runs that input
and a second round in which planes 0 and 1 carry and the far end masks
0x1C, on links of 2 to 6 cycles. It requires STATUS to read 0x0000_83FF in
the pause before the receive mask is cleared, STATUS to read the empty
planes as marked once the first cell of the new E has left or at the latest
1,156 cycles after the head (ALIGN_TIMEOUT, the 124-cycle lag bound and 32
cycles of pipeline), that first cell to belong to the group of the held
far head and to leave within those 1,156 cycles, and then full rate and
the counters' changes equal to the reference model's. The figures with
``+seed=1`` are listed below.

=====  ========  =======  ===========  ====================  ====================
Round  Carrying  TX_MASK  STATUS       Head to first cell,   Head to first cell,
                                       with marks            without marks
=====  ========  =======  ===========  ====================  ====================
1      0x01      0x1E     0x0000_FBFF  1,015 cycles          2,015 cycles, fails
2      0x03      0x1C     0x0000_F3FF  1,014 cycles          not reached
=====  ========  =======  ===========  ====================  ====================

``make timeout-marks-selftest`` runs the case on a copy with the old term
(``tests/cases/timeout_marks_release_only.patch``), where it must fail,
and it stops in round 1 with::

    BENCH FAIL cycle 5210: STATUS 000083ff: timeout took the far head of group 483 with planes 11110 live and empty, down marks 11110 expected (0000fbff)

Seeds 2 to 7 gave 1,014 or 1,015 cycles with the marks and 2,014 or 2,015
without, with the same failure. The case takes 19,849 cycles, and the
``resync`` run grows to 99,911 cycles (seeds 2 to 4: 99,831 to 99,949),
against its watchdog of 120,000. Sign-off's function checks on revision 6
then passed, with 30 of 30 drawn mutants caught (development run). Of the
own runs only ``case_failed_masked_cells`` moves (table in section 3): its
rounds 3 to 5 lose 312, 12 and 13 cells, against 318, 16 and 13 before the
mend and 312, 12 and 9 on revision 5. The twenty trace runs pass.

The case has these weaknesses:

* The give-up, the third decision, is not reached by any run, so its marks
  are mended in the RTL but not checked.
* E is not seen at the ports. That the first fresh head lies 93 to 124
  groups ahead of E follows from the rule for masked planes' cells, not
  from a measurement.
* The bound of 1,156 cycles separates one timeout from two, but a release
  slower than the lag bound by less than about 140 cycles would pass.
* Round 2 is never reached on the copy without the marks, since the run
  stops at its first failure.

