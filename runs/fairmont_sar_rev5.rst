..
   ----------------------------------------------------------------------------
   fairmont_sar_rev5.rst : revision 5, E after failed cells of masked planes
   ----------------------------------------------------------------------------

======================================================
Revision 5: E after failed cells of the masked planes
======================================================

1. Defect and repair
====================

Revision 4 moves E after the intact cells of masked planes while no live
plane carries the far end's cells. The receive plane reports only cells
that pass their check, so a run of failed cells on the carrying planes
leaves E where it was, and at the end of the interval E can trail the far
end by the failed groups and the up to 63 groups that the rule leaves. In
the case reported, the far end wrote TX_MASK 0x07, so planes 0 to 2 fell
silent from group 63, and the receiver masked the carrying planes 3 and 4
about 20 groups later (RX_MASK 0x18). E followed their intact cells to 159.
The cells of groups 213 to 251 on planes 3 and 4 failed their check, the
far end paused for 100 cycles after group 251, and the receiver cleared
RX_MASK in the pause. The heads of group 252 then lay 93 groups ahead of E
on two planes only, which is no agreement of 3 among 5 live planes. At the
timeout the aligner dropped them as a skip of the far end's sequence and
left synchronization, took E = 253 from the oldest heads after a second
timeout, and position 3 of group 252 never reached ``cout``.

With three or four carrying planes the fresh heads agree and E is set to
them, but a failed cell that reaches a carrying plane on an empty queue
just after the clear is stored as a guess with the old E. After the jump
that entry is a far head, which erases its plane for the first fresh group
beside the plane masked at the far end, so two erasures lose the group's
data cells, and the plane's intact cell of the group is dropped as stale
after it.

Revision 5 (``eco/rev5``, on revision 4's patches) changes two rules in
``sar_align.sv`` and adds no register.

* When the alignment timeout finds only far heads, E is set to the oldest
  of them, the head that every other head lies at most 64 groups in front
  of, and the aligner stays synchronized. Far heads more than 64 groups
  apart, which leave no oldest head, are dropped and the aligner leaves
  synchronization as before.
* A failed head 65 to 959 groups ahead of E is stale and dropped. Its
  sequence was taken from E (a guess) or from the entry before it, so a
  new E leaves it and the failed cells stored after it meaningless.

ID reads 0x5341_5205. The interface specification states both rules in
sections "Sequence Windows", "Synchronization" and "Release, Timeout and
Down Marks".

2. Tests
========

``case_failed_masked_cells`` was added to the two-block bench
(``eco/rev5/bench.patch``). Its links take random one-way latencies of 2 to
6 cycles, and ALIGN_TIMEOUT is 192. Each of its six rounds silences the
planes that do not carry at the sender (TX_MASK) and masks the carrying
planes at the receiver 20 groups later, before the timeout. From 150 groups
on, every cell of the carrying planes fails its check at the receiver for
39 groups (41 or 42 with the groups that the sender still buffers, and the
run fails outside 33 to 80). The sender then stops after a whole group,
the receiver clears RX_MASK in the pause, and the sender resumes 100 cycles
after its last cell with its mask unchanged for 300 groups, then clears it
for 100 more. Every cell in a carrying position that the sender accepts
after the clear must leave ``cout`` in order, every position where only one
plane is silent, and STATUS must show the receiver synchronized throughout.

The carrying planes of the rounds are listed below. In the last round plane
3's last failed cell is held in its link until RX_MASK has fallen, so that
it reaches an empty queue after the clear and is stored as a guess with
the old E. It leaves the link 41 to 46 cycles after it was sent, within the
48 cycles of the link rules.

=====  ===============  =======  =======  ======================================
Round  Carrying planes  TX_MASK  RX_MASK  Revision 4, each round run alone
=====  ===============  =======  =======  ======================================
0      3, 4             0x07     0x18     fails, SYNCED falls
1      0                0x1E     0x01     fails, SYNCED falls
2      0, 1             0x1C     0x03     fails, SYNCED falls
3      0 to 2           0x18     0x07     passes
4      0 to 3           0x10     0x0F     passes
5      1 to 4           0x01     0x1E     fails, a cell of position 0 missing
=====  ===============  =======  =======  ======================================

With ``+seed=1`` the whole run stops in round 0 on a copy with revision 5's
testbench patch and revision 4's RTL (``make pair-case-rev4``, which expects
the failure)::

    BENCH FAIL cycle 2304: flow 12: cell 1244 (group 310, position 3) missing, cell 1328 came after it

On revision 5 it passes with seeds 1 to 5, and the receiver stays
synchronized in every round.

A copy of the aligner with a print at each change of E and at each drop
of a far failed head (not kept) showed which rule each round reaches with
``+seed=1``. In rounds 0 to 2 the timeout set E to the oldest far head (from
214 to 310 in round 0, with heads on planes 3 and 4 only). In rounds 3 and
4 the fresh heads agreed and E jumped. In round 5 E jumped from 824 to 919,
and in the next decision plane 3's guess, stored with sequence 824, was
dropped as a far failed head. A seventh round with all five planes carrying
(TX_MASK 0, RX_MASK 0x1F), added in that copy only, passed with LOST 0 and
E set by the jump. No run reaches a failed cell stored after a guess, which
the same drop covers, and ``case_far_fresh_heads`` and
``case_crossed_masks_random`` reach neither new rule.

The other order of clearing was run in a second copy of the bench (not
kept), ``case_failed_masked_cells_sender_first``: the same six sets of
carrying planes, with the sender clearing TX_MASK first while the receiver
still masks the carrying planes, once in the pause after the burst and once
12 groups into the burst with traffic running, and RX_MASK cleared 300
groups later. Every cell in a live position after the sender's clear, and
every cell after the receiver's, reached ``cout`` in order in all twelve
rounds with seeds 1 to 3, and the receiver stayed synchronized. There the
fresh heads agreed and E jumped, or a masked plane's intact cell moved E
first (inferred from LOST, not from a print), and neither new rule fired.
The same copy, with the positions of the receiver-masked planes required as
well, failed on a missing cell, so its check can fail.

The figures of the earlier runs do not move on revision 5. The table below
lists the own runs of revision 5 with ``+seed=1`` (``make cases-rev5``).

==========================  =============  =============
Run                         Revision 4     Revision 5
==========================  =============  =============
case_headless_cells         pass           pass
case_tx_mask_interval       LOST 0         LOST 0
case_rx_mask_interval       LOST 360       LOST 360
case_crossed_masks          LOST 2,955     LOST 2,955
case_silent_live_planes     LOST 882       LOST 882
case_crossed_masks_random   LOST 3,924     LOST 3,924
case_far_fresh_heads        LOST 15,280    LOST 15,280
case_failed_masked_cells    fails          LOST 2,803
==========================  =============  =============

In rounds 4 and 5 LOST rises by 12 and 9 although every required cell
arrives. These are cells that the sender accepted before the clear, which
the run does not require, and which groups they belong to was not traced.
The twenty trace runs (``make traces-rev5``) pass with the same figures as
on revision 4, and so do the figures of sign-off's bench in its function
checks (``make function-check-rev5``, mutants and coverage passed).

3. Layout run
=============

Both grades were laid out afresh from synthesis with revision 4's
settings, in one ``make signoff LAYOUT_RUN=R36`` on a fresh clone of
86e641f (``signoff_r36.rst``), which also rebuilt release 1.2 to the byte.
Synthesis of the 1.2 GHz grade met the 833 ps clock with 2 ps to spare by
its estimate (5 ps for revision 4). The ECO's reroute closed at its first
call in both grades. The figures are listed below, in ps, from the flow's
final report for slack and from the project's clock-tree check for
insertion.

=====  =====  ===========  =======  ======  =========  ======
Run    Grade  Revision     Setup    Hold    Insertion  Cells
=====  =====  ===========  =======  ======  =========  ======
R35    1.1    4            +34.6    +12.2   343.4      88,188
R36    1.1    5            +10.7    +5.7    351.3      87,049
R35    1.2    4            +1.8     +14.1   339.7      90,979
R36    1.2    5            +7.4     +4.1    342.8      89,367
=====  =====  ===========  =======  ======  =========  ======

The 1.1 GHz grade's tree came out about 13 ps later on average than in
R35, and its latest register, behind an LVT clock gate of the rebuild,
misses the 350 ps target by 1.3 ps. That grade is not signed off at
revision 5, and no second layout was made.
