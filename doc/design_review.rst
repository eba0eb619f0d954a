..
   ----------------------------------------------------------------------------
   design_review.rst : review findings and their fixes
   ----------------------------------------------------------------------------

=============================
Fairmont-SAR Design Review
=============================

.. sectnum::

Findings
========

The architecture was checked against concrete failing cases before the RTL was
written. The DR findings come from the review of the floorplan, budgets and
protocol hazards, and the SR findings from a second review of the link,
alignment and reset protocol. Tests are named as the top-level testbench
selects them (``+test=NAME``). The status gives the result at commit 2b34728,
where all twelve testbench runs passed, or the run that judged the finding.

The table below lists each finding with its failing case, severity, fix and
cover.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
     - Status
   * - DR-1
     - A cell of group 100 on plane 2 fails its check with header bit 30
       flipped. Its sequence reads 356, so the aligner holds it as ahead and
       later drops good cells as stale.
     - Serious
     - A failed cell is stored as an erasure with the sequence after the
       plane's newest entry, or with the expected sequence when the plane's
       queue is empty.
     - check_errors
     - passes
   * - DR-2
     - Plane 3 falls silent and each group waits a full timeout, which cuts
       throughput to about 3%.
     - Serious
     - A plane that times out is marked down and counts as erased at once
       until a head arrives on it.
     - silent_plane
     - passes, 1000 cells per kcycle after one timeout
   * - DR-3
     - A flow of one cell per 56 cycles leaves cell 3 and the parity cell 168
       cycles behind cell 0, and the timeout erases both.
     - Serious
     - A started group is closed with idle cells after 8 cycles without a
       cell. The timeout must exceed 28 cycles plus the skew.
     - sparse
     - passes, worst transit 71 cycles
   * - DR-4
     - A core reset of one side clears its credits while the far receiver has
       granted all its slots, and the receiver grants 32 fresh slots to a peer
       that still holds some.
     - Serious
     - Each end drives ``_up``. Credits are held at 0 and buffers emptied while
       either end is down, and the aligner resynchronizes from agreeing heads.
     - resets, and the protocol model
     - passes
   * - DR-5
     - Cell k of every group has a fixed bank, so a paused flow fills its
       entries in one bank and stops every flow, and the bypass delivered a
       paused flow's cell.
     - Serious
     - A bank toggle per flow, a full rule that covers the cells in flight,
       and a bypass that checks the pause.
     - pause
     - passes, one flow held alone for 352 cycles
   * - DR-6
     - Plane 4 holds the parity cell for 12 cycles and starts a cell every 6
       cycles, so the input runs at 67%.
     - Serious
     - Plane 4 has a parity accumulator besides its check and send registers.
     - workload
     - passes, 1000 cells per kcycle each way
   * - DR-7
     - At x = 210 um over reassembly bank 0 about 2,550 nets met 2,470 tracks.
     - Serious
     - The eight reassembly SRAMs form one block in four pairs with their
       logic below them, and the client pins sit above it.
     - First global route (run P1)
     - met, worst cut 60% at x = 330 um
   * - DR-8
     - The centre column could not hold deskew SRAM 2, the clock root and the
       logic above it.
     - Serious
     - Deskew SRAM 2 stands beside the reassembly block, and the centre logic
       uses the rows below the block.
     - First placement (run P1)
     - met, 39% of the rows below the block
   * - DR-9
     - 32 slots hold about 105 ns of skew at full rate, not 116 ns.
     - Minor
     - The specification states the full-rate skew, and larger skew up to
       116 ns is absorbed at a lower rate without loss, beyond 48 cycles on
       links longer than the link assumptions allow.
     - skew
     - passes, full rate at 111 cycles, 888 per kcycle at 116 ns
   * - DR-10
     - A core reset cleared ``reg_ack`` in mid-access, and a request still held
       was carried out twice.
     - Minor
     - The clk_reg side holds ``reg_ack`` and ``reg_rdata``, and each access is
       acknowledged once.
     - resets
     - passes
   * - DR-11
     - A 50 ps SRAM clock advance built from buffers shrinks to about 27 ps at
       the fast corner, so SRAM inputs still need hold buffers.
     - Minor
     - The advance is planned at both corners, and SRAM input buffers are a
       cause of their own in the hold account.
     - Hold-buffer breakdown at FF
     - met in run R6, advance 21.7 to 35.0 ps at FF and no hold buffer at
       an SRAM input (7.31% in all)
   * - SR-1
     - The fabric end of plane 2 resets, its credits stay at 0, its cell
       register fills and ``cin_ready`` falls, so the four healthy planes idle.
     - Serious
     - A transmit plane that is masked or whose peer is down accepts and
       discards its cells, and resumes at a group boundary.
     - tx_planes
     - passes, 1000 cells per kcycle with a peer down
   * - SR-2
     - A slow plane marked down after one lost cell counts as erased at once
       while another plane's cell failed its check, so a rebuildable cell is
       lost.
     - Serious
     - The aligner waits for a down plane when another plane's cell in the
       group is ahead, far or failed its check.
     - erasures
     - passes
   * - SR-3
     - Credits withheld on planes 2 and 3 let cells 0, 1 and parity leave while
       cells 2 and 3 wait past the far timeout.
     - Serious
     - A group starts only when every active plane has a credit, which is
       reserved for it.
     - tx_planes
     - passes
   * - SR-4
     - Plane 2 returns after an outage, its first cell fails its check and is
       labelled 424 groups ahead, and the plane stalls.
     - Serious
     - A failed cell on an empty queue takes the expected sequence, and is
       discarded while the plane is marked down.
     - erasures
     - passes
   * - SR-5
     - The far block alone resets and restarts at sequence 0, and the receiver
       drops hundreds of good groups as stale.
     - Serious
     - Heads more than 64 groups from the expected sequence are held, and three
       planes that agree on one move the aligner to it.
     - resync
     - passes
   * - SR-6
     - No minimum reset length, so a short core reset lets a cell in flight and
       a full grant of 32 credits overrun the buffer.
     - Serious
     - Minimum lengths of 128 clk_core and 8 clk_reg cycles, and the same rule
       for the fabric interface's reset.
     - resets (minimum lengths)
     - passes

Further Cases
=============

Two cases were found while the design was built, and are listed below in the
same form.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
     - Status
   * - DB-1
     - A single far head held on one plane keeps its slots, and the far
       segmenter, which needs a credit on every active plane, stops.
     - Serious
     - When a group is released with three planes present, the far heads of the
       other planes are dropped.
     - erasures
     - passes
   * - DB-2
     - A plane whose far end masks it for a long time keeps an old sequence, so
       its first failed cell afterwards is labelled far behind.
     - Serious
     - A failed cell on an empty queue takes the expected sequence.
     - protocol model
     - see the protocol model

Aligner Rule Review
===================

Three protocol-model traces lost a cell still in flight on the RTL of
2b7a6e3 (``case_down_plane_wait``, ``case_down_plane_beside_mask`` and
``case_failed_late_cell``). The aligner rule for doubtful planes and guessed
failed cells that replaced it (interface specification, sections "Failed
Cells" and "Release, Timeout and Down Marks") changes the architecture, so it
was reviewed in the same way, against the specification and a written change
alone. The table below lists each finding with its failing case, severity, fix
and cover.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
     - Status
   * - AR-1
     - Plane 4 is masked at the far end and plane 0's link is down, with
       S = 0 and R = 100 cycles. Each group waits the silent plane's lag bound
       of 28 cycles, each slot is held that much longer, and the far ``cin``
       falls to about 900 cells per 1000 cycles.
     - Serious
     - None in the logic. The specification states the full-rate condition
       S + R + 12 + L <= 128 for a doubtful plane beside a lasting erasure.
       A bit that erased such a plane at once after one lapsed wait was
       tried, and the message model then lost a cell still on its way when
       the plane resumed beside another erasure, so it was not kept.
     - case_resync_one_plane, protocol model
     - open, full rate at the testbench's round trip only; R = 100 not run
   * - AR-2
     - A guess starts the timer 130 cycles before its group arrives, the other
       planes measure a lag of 127 and a bound of 155 cycles, which a
       32-entry queue can't show. A silent plane beside a lasting erasure then
       lets one group leave every 157 cycles.
     - Serious
     - The measured lag is limited to 96 cycles, so the bound is at most 124
       cycles and its queue depth at most 32. The group age counts from the
       first head that is not a guess, and no lag is measured when the count
       started on a failed, ahead or far head.
     - case_failed_late_cell, protocol model rule 21
     - passes
   * - AR-3
     - Plane 1 is 38 cycles late. A burst at 33% load measures its lag as 12
       cycles (bound 40, true lag 39) because the timer restarts at each
       release. After a timeout and a mask on plane 2, a lone group erases
       plane 1 four cycles before its cell and loses two data cells.
     - Serious
     - A measurement in a backlog only raises the bound. Only a count that
       started on empty queues with intact heads lowers it. A plane never
       measured on a lone group keeps an understated bound, which the
       specification states.
     - case_down_plane_wait, case_down_plane_beside_mask
     - fixed for a measured plane, the burst case not run
   * - AR-4
     - The rule read either way on whether an empty plane that is not marked
       keeps a lone doubtful plane waiting. Read the second way, every lone
       group with a silent plane or a broken cell waits about 28 cycles.
     - Minor
     - The specification says that such a plane does not count as another
       erasure. The RTL already followed that reading.
     - check_errors, case_failed_late_cell
     - passes, lone broken group 44 cycles
   * - AR-5
     - A held group waits for marked plane 1, whose cell arrives and fails. It
       is discarded, and the group waits up to the bound for nothing.
     - Minor
     - While the group is held, a failed cell on the plane is kept as a guess,
       so that the next cell settles it. A firm erasure, as first proposed,
       lost a cell in the message model when the failed cell was a late cell
       of an older group.
     - protocol model
     - model passes, no testbench run reaches it
   * - AR-6
     - A correct guess beside a masked plane waits for its bound although the
       plane's next intact cell carries the following sequence.
     - Minor
     - That cell confirms the guess, which then counts as a failed cell.
     - protocol model
     - model passes, no testbench run reaches it
   * - AR-7
     - A held group is abandoned when far heads move E, and the next group
       starts held.
     - Minor
     - The hold and the lag flags are cleared whenever E is loaded other than
       by a release, and while the aligner is unsynchronized.
     - case_far_heads_after_skip, resync
     - passes

Sign-off's function checks (``--only lock,design,bench,mutants,coverage``) on
this RTL passed. Coverage is 770 of 772 lines and 299 of 300 branches, down
from 100%: the move of a guess back one group (``sar_rx_plane``) is reached
only by ``case_failed_late_cell``, which is a trace run and not one of the
twelve bench runs. The mutants caught are 29 of 30 in all (the survivor in the
oldest-head search, as before) and 19 of 20 in the control draw, where a
mutant of the guess clear in ``sar_rx_plane`` survives. Neither gap is closed
by a bench change in this revision.

Revision 2 Review
=================

Revision 2 makes the fourteen event counters stop at 0xFFFF_FFFF and sets
ID.REVISION to 0x02, as an ECO on the routed block. Before the testbench
and the ECO script were written, the interface specification with the
change was reviewed on its own, through the cases at the top of the counter
range: a write and an event in the same cycle, LOST rising by 1 to 4 across
the top, a core reset of a saturated counter, the clock-gate enable of a
saturated counter, reads of a saturated counter and of ID in each
revision.

The table below lists the findings, each fixed in the specification before
the testbench change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
     - Status
   * - RV-1
     - The register map and the ID field table gave 0x5341_5202 and
       REVISION 0x02 with no revision, while the revision table gave
       0x5341_5201 for revision 0x01, so a read of ID on revision 0x01 had
       two expected values.
     - Serious
     - The map and the field table refer to the revision table, which alone
       gives the ID value of each revision.
     - registers (ID read back)
     - passes
   * - RV-2
     - The write-and-event rule stood in three places and saturation in two
       more. The copies agreed, but RV-1 shows how such copies drift.
     - Minor
     - The next-value table of the counters is the only statement of the
       rules, and the other places refer to it.
     - registers
     - passes
   * - RV-3
     - LOST was bounded per group, not per cycle, so a write between two
       parts of one group's count (W + 2, not W + 4) and the largest
       increment in a cycle were open.
     - Minor
     - All LOST events of one group count in the same cycle, and LOST rises
       by at most 4 in a cycle.
     - registers (LOST by 1 to 4 across the top)
     - passes
   * - RV-4
     - The revisions were said to differ only at 0xFFFF_FFFF, but from
       0xFFFF_FFFD with LOST rising by 3 revision 0x01 gives 0 and revision
       0x02 gives 0xFFFF_FFFF.
     - Minor
     - Both places say that the revisions differ where a count would pass
       0xFFFF_FFFF.
     - registers
     - passes
   * - RV-5
     - A core reset in the same cycle as an event to a saturated counter
       matched two rows of the next-value table, 0xFFFF_FFFF and 0.
     - Minor
     - The reset row covers a write or an event in the same cycle, and gives
       0.
     - none at the ports, where a core reset lasts 128 cycles or more
     - no run reaches it

The review found no fault in the other cases it worked: a write of
0xFFFF_FFFF with an event, LOST by 1 to 4 from 0xFFFF_FFFD, a read of a
saturated counter and a read in the cycle of an event that crosses the top.
The specification states no clock-gating behaviour, so a saturated counter
whose clock stays enabled shows nothing at the ports.

Review of the 1.2 GHz Grade
===========================

The grade's section of the design specification and its limits file were
reviewed by reading alone, before any run at 0.833 ns, for faults against
the budgets and at the limits. The status of the GR rows is given by the
grade's runs (``runs/fairmont_sar_1200.rst``), R19 for the first placement
and R25 for the routed block in the development build, whose database the
release run R27 rebuilt to the byte and signed off (SIGNOFF PASS).

The table below lists each finding with its failing case, severity, fix and
cover.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
     - Status
   * - GR-1
     - The skew schedule for 0.833 ns took the read issue's time and gave the
       alignment loop nothing. Clocking the deskew SRAMs 97 ps early to give
       read-to-rebuild 47 ps more leaves the read issue 833 - 25 - 97 =
       711 ps, 121 ps less than at 1.1 GHz. The loop spans two cycles, so an
       offset inside it only moves slack between its legs.
     - Serious
     - The specification lists the read issue among the paths that cross the
       strip, states that an offset moves slack and adds none, and plans the
       schedule from the slack on both sides of each offset register.
     - First placement at 0.833 ns reporting read-to-rebuild, the read issue
       and both legs of the loop (``make GRADE=1200 read-paths-place``), and
       the grade's skew schedule naming the path on each side of every
       offset (``runs/fairmont_sar_1200_skew_schedule.rst``)
     - passes. R19's first placement met every group (read issue into
       SRAM 0 +83.5 ps, loop legs +84.2 and +97.9 ps). R25's schedule keeps
       50 ps, with the read issue at +98.9 ps or more against read-to-rebuild
       at +21.1 ps or more
   * - GR-2
     - A north port budget rounded to 333 ps fails by 0.2 ps on every
       ``cin_`` and ``cout_`` port. The 1.1 GHz SDC turned into shares of a
       period variable would give 363.6 ps against its 364 ps.
     - Minor
     - The grade's own SDC sets 333.2 and 374.9 ps as literal values, and
       the 1.1 GHz SDC is unchanged.
     - The grade's sign-off sdc check, and the early sign-off on its placed
       DEF (``make GRADE=1200 early``)
     - passes, R27 sign-off and CI
   * - GR-3
     - The IR check would keep the SRAMs' 1.1 GHz power. Scaled with the
       access rate they take 6.55 and 5.45 mW, 6.4 mW more in all, 3.6 mW of
       it in the reassembly block.
     - Minor
     - The grade's limits count 6.6 mW for each fakeram7_64x256 and 5.5 mW
       for each fakeram_256x128.
     - The grade's IR check
     - passes, 1.93% on VDD and 2.16% on VSS (R27 sign-off)
   * - GR-4
     - The die area goal alone passes a strip turned on end (131.76 x
       524.07 um) or a plane pin moved along the south edge.
     - Minor
     - The grade's sign-off configuration has a ``[frozen]`` table against
       release 1.2's final DEF that keeps the ports, pins, pin order and
       outline.
     - The grade's frozen check, and the comparison of its abstract with
       revision 2's (``make GRADE=1200 views-compare``)
     - passes on R25 and R27. The comparison failed R19 and R20, whose pins the
       pin placer had moved
   * - GR-5
     - ``cells = 100000`` with the size check's ratio of 1.5 passes up to
       150,000 cells, three times the estimate.
     - Minor
     - No change. The ceiling stays at twice the estimate, as for 1.1 GHz,
       because synthesis settings alone move the count by about half, and
       synthesis of revision 2 gives 69,335 cells before any repair.
     - The grade's cell count against release 2.0's, with the growth by
       cause, in ``runs/fairmont_sar_1200.rst``
     - 87,746 cells in R25 against 88,320 in release 2.0

The review found no fault in the other points it worked: the clocks and
uncertainties of both grades, the mode and clock of every port entry, a
port register offset of up to 41.65 ps, throughput and latency in cycles,
the deskew window of 106.6 ns and 96.6 ns at full rate, the alignment
timeout rule in cycles, the reset lengths, the SRAM output hold at FF with
a 97 ps advance, the synchronizers of the crossings, and the 1.1 GHz limits
file, which is unchanged.
