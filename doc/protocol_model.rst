=============================
Fairmont-SAR Protocol Model
=============================

.. sectnum::

Design
======

The plane link protocol (alignment, erasure and credits) is checked in two
Murphi models before the receive aligner is written. Both run in the rumur
model checker.

The message model (``model/link_messages.m``) holds one transmitter with its
segmenter and credit counters, one bounded channel per plane and direction, and
one receiver with its slot buffers, header FIFOs and aligner. It works on whole
cells. A channel carries cells (sequence, ghost tag), credits and link up or
down changes in order. Every message that the receiving state does not expect is
an error. Faults can strike at any time: a core reset of either end, a plane
outage in the fabric, a transmit or receive mask change, a cell that fails its
check, and a cell lost in part. The alignment timeout is an event, allowed once
no cell that the aligner waits for is still in the fabric.

The pipeline model (``model/align_pipeline.m``) follows the aligner cycle by
cycle. It holds the head of each header FIFO, the compare cycle, the registered
decision, the pop and word-0 read in the next free read (phase 1) cycle, the
word-1 read two cycles later, the stop input from the reassembly buffer, a
two-cycle alignment timer, the down marks, the hold of a group for a doubtful
plane, the guess flag with its move back or confirmation one cycle after the
cell behind it, and the slot held by each plane for its read. The timer stands
for the lag bound as well. It has only the stalls of the specification and the
rules of section 3.

Each cell carries a ghost tag, the place of its group in transmit order. The
tag is not design state. It serves the checks of section 4 and the timing
stand-ins of section 3.5.

Sizes
=====

The models are cut down to the smallest size at which requests collide. The
table below gives each size next to its design value.

=====================================  ==============  ==============  ==============
Quantity                               Design          Message model   Pipeline model
=====================================  ==============  ==============  ==============
Data planes plus parity                4 + 1           2 + 1           2 + 1
Slots per plane                        32              2               2
Sequence space                         1024            8               relative
Ahead window                           1 to 64         1 to 2          1
Far window                             65 to 959       3 to 4          none
Stale window                           960 to 1023     5 to 7          below 0
Planes that agree to resynchronise     3               2               none
Largest plane skew (groups)            32              2               1
Alignment timeout                      192 cycles      event           2 cycles
Link latency                           48 cycles       4 messages      none
Faults per run                         any             2 or 3          2
=====================================  ==============  ==============  ==============

One plane at a time may be masked at each end, and one plane at a time may be
in an outage.

Rules Settled by the Models
===========================

The rules below sharpen or correct the link and aligner rules of the
specification, and the model holds to them. Section 6 gives the counterexample
that each rule removes, where there is one.

Link, reset and credits
-----------------------

1. A core reset lasts until the far end has seen the link go down on every
   plane and nothing that the far end sent before then is still in the fabric.
   The minimum reset length of the specification covers this round trip.
2. A plane outage in the fabric must last until both ends have seen the link go
   down, for the same reason. This is a condition on the fabric interface.
3. The fabric must never drop all four beats of a cell. Such a cell takes its
   credit with it until the link restarts, and a plane without credits stops
   the whole transmitter, because a group starts only with a credit on every
   active plane. A plane that stops delivering must therefore be reported down
   or masked at the transmitter. A partial cell is safe, since it is counted as
   a check error and its credit is returned.
4. A transmit plane that is masked or whose peer is down takes part in groups
   without a credit. Credits are reserved on every active plane when a group
   starts, and a transmit mask change takes effect at the next group start. A
   cell whose credit was reserved is sent even if its plane is masked meanwhile.
5. Setting a receive mask empties that plane's buffer and returns its credits.

Header FIFO
-----------

6. A cell that fails its check is queued with the sequence of the newest entry
   in its header FIFO plus one. A register that keeps the previous sequence is
   not enough, because the far end can mask the plane for any number of groups
   without the receiver seeing it. If the FIFO is empty and the aligner is
   synchronized, the cell takes the expected sequence as a guess. It is
   discarded instead, with its credit returned, while the aligner is
   unsynchronized, and while the plane is marked down unless the aligner
   waits for that plane in the current group. A guess may be a late cell of a
   group already released. When an intact cell with the same sequence is
   queued right behind it, the guess is dropped. When the cell behind it
   carries the next sequence, the guess becomes an ordinary failed cell.

Aligner
-------

7. Stale heads are dropped first. No group is released and the timer does not
   act while a stale head is at the front of a FIFO.
8. A group is released when every unmasked plane is present or erased and at
   least one plane holds a head at or ahead of the expected sequence. Without
   the second condition the expected sequence steps forward once per timeout
   until an old cell matches it.
9. A down-marked plane with an empty FIFO and a guess are doubtful. A doubtful
   plane counts as erased at once only when it is the only erasure or
   doubtful plane of the group, a masked plane or a plane whose link is down
   included. Otherwise it waits like any empty plane, until its lag bound
   (rule 21) or the timeout. At the timeout a guess is erased as a failed
   cell and is not marked down.
10. The alignment timer runs while an unmasked plane with its link up holds any
    head, and after a stale head was dropped, until the next release. It starts
    on a head ahead of the expected sequence as well as on a present one.
11. When the timer expires and some plane holds a head at or ahead of the
    expected sequence, the group is released and every plane without a cell for
    it (empty, far or down-marked) is erased and marked down. Far heads are
    dropped. When no such head exists, far heads are dropped and the aligner
    gives up its sequence.
12. Resynchronisation counts only planes that are unmasked and up. It takes the
    sequence on which two of them agree (three in the design), or all of them
    when fewer are up. When the timer expires without agreement, the aligner
    takes the oldest head, the one that every other head is at most the ahead
    window in front of. Agreement alone never comes when a live plane is masked
    at the far end and too few others deliver.
13. Far heads with one sequence on two planes (three in the design)
    resynchronise the aligner at once.

Pipeline
--------

14. No compare and no stale drop runs from the cycle in which a decision is
    registered up to and including the cycle of its pop. The next compare is in
    the cycle after the pop.
15. The pop and word-0 read wait for a read cycle that word 1 of the previous
    group does not use, so groups are at least four cycles apart.
16. A plane returns the credit of a slot popped for reading only after its
    word-1 read.
17. A flush of a plane (link down or receive mask) waits until the plane is not
    in the pending decision and holds no slot for reading. Meanwhile the aligner
    treats the plane as erased and the plane discards arriving cells. The plane
    reports its link up again only after the flush.
18. After stop is first seen high, at most one more group is announced, the one
    already decided.

Timing stand-ins
----------------

Time is not modelled, so three assumptions of the design appear as rules of
the environment. They must hold in the design.

19. The alignment timeout fires only once no cell that the aligner waits for is
    still in the fabric or owed by the transmitter, the cell of a plane whose
    head is a guess included. ALIGN_TIMEOUT must therefore exceed the group
    fill time plus the largest plane skew.
20. The transmitter never runs more groups ahead of the oldest cell still in the
    fabric or in a receive buffer than the stale window holds. In the design
    this bound comes from the plane skew (32 groups at 116 ns) against the stale
    window of 64 groups. With a span of three groups in the model, a late cell
    can fall four groups behind the expected sequence, past the stale window.
    It then looks far, the timeout gives up the sequence, and the next late cell
    is delivered out of order.
21. The lag bound of a doubtful plane, counted from the group's first head
    that is not a guess, ends only once the plane's cell for the group is no
    longer in the fabric or owed by the transmitter. The plane is then erased
    for this group while the others are still waited for. In the design this
    holds while the plane's cell comes within its lag bound L of the
    interface specification (section "Release, Timeout and Down Marks").

Choices made without a counterexample
-------------------------------------

Three rules were each removed in turn, and none of the changed models gave a
counterexample with two faults and the drain check or with three faults. They
are kept for the reasons below.

* The aligner gives up its sequence when every plane's link is down. Rules 11
  and 12 recover the sequence without it, but it saves a timeout after a
  far-end reset.
* Far heads that agree resynchronise at once (rule 13), since rule 11 would
  otherwise drop them at the next timeout.
* The resynchronisation timeout takes the oldest head rather than any head.
  The other heads are then ahead rather than stale, and their cells are kept.

A far head may also count as erased at once and be dropped when a group is
released with two planes present, instead of waiting for the timeout. That
form gave no counterexample with two faults either.

Properties
==========

The table below lists what each model checks. Any error ends the run with a
trace.

===================================================  ========  ====================================
Property                                             Model     Check
===================================================  ========  ====================================
No cell arrives at a full buffer                     both      error at the write
No credit count above the slot count                 message   invariant and error at the credit
Credits, cells and slots of a plane add up           message   invariant while both ends are up
No message that the state does not expect            message   error at the receiving end
Cells released together come from one group          message   ghost tag
Each data cell leaves at most once and in order      message   ghost tag and position
A rebuilt cell equals the lost cell                  message   follows from the one-group check
No cell dropped while its erased cell could come     message   ghost check at two or more erasures
Every state can drain and send again                 message   liveness once faults stop
No pop of an empty FIFO or of an unused entry        pipeline  error at the pop
No second decision while one is pending              pipeline  error at the compare
At most one group per two read cycles                pipeline  error at the read
A read targets a slot that is still held             pipeline  error at word 1 and at a write
At most one group announced after stop               pipeline  error at the pop
No deadlock                                          pipeline  bounded waits
===================================================  ========  ====================================

A message that the state does not expect is a credit from a receiver seen as
down, a cell from a transmitter seen as down, a credit above the slot count, or
a link change seen twice. In the pipeline model, no deadlock means that a head
held while stop is low gets a decision within the timeout plus one cycle, a
decision reaches its read cycle within three cycles, and a flush completes
within five cycles. Cover statements (24 in the message model, 12 in the
pipeline model) show that each case of interest is reached, among them a
rebuild from parity, a down plane erased at once, a doubtful plane erased at
its lag bound, a guess dropped or confirmed by the cell behind it, a guess
moved back under a pending pop, a far-head resynchronisation, a decision that
waits for word 1 and a flush held back by a read. A cover that is not reached
fails the run.

Results
=======

The runs below were made on 3 threads with ``make model MODEL_THREADS=3``.
Every one passed and reached all its covers.

==============  ======  ============  ============  =======
Run             Faults  States        Rules fired   Seconds
==============  ======  ============  ============  =======
link_live       2       690,082       2,817,055     69
link_safety     3       8,414,274     40,613,719    254
pipeline        2       1,015,504     13,997,888    66
==============  ======  ============  ============  =======

The run ``link_live`` adds the liveness check, which needs a second copy of
each state once faults stop, so it is held to two faults. The guess, the lag
bound and the hold of a group doubled the pipeline model, whose three-fault
run took 365 seconds, so the regular run is held to two faults. The
previous-sequence counterexample of section 6 needs four faults. That run
reached it after 24,246,678 states in 462 seconds, on the model before the
guess, outside the regular check. Each rule variant of section 6 was run
again on this revision and gave its counterexample, ``PREVIOUS_REGISTER``
apart, which gave none within three faults and 300 seconds, as before.

Counterexamples and Bench Tests
===============================

Each counterexample is kept as a rule variant of its model. The table below
gives the variant, the property that broke, a short trace in words, and the
testbench run that the trace becomes (``+test=NAME``). ``make traces`` runs
all twenty, since sign-off's bench takes no more than twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 18 18 40 24

   * - Variant
     - Broken
     - Trace
     - Bench test
   * - ``SHORT_RESET``
     - credits add up
     - A cell is in flight on plane 0 when the receiver resets. The receiver
       comes back up at once and grants both slots again, so the cell and the
       two credits make three.
     - ``case_reset_minimum_length``
   * - ``SHORT_OUTAGE``
     - credits add up
     - Plane 0 drops and comes back before the transmitter has seen it drop. A
       cell sent on an old credit meets the two credits granted afterwards.
     - ``case_plane_outage``
   * - ``SILENT_LOSS``
     - credits add up
     - A whole cell vanishes on plane 0 and its credit never returns.
     - ``case_partial_cell_loss``
   * - ``INACTIVE_NEEDS_CREDIT``
     - deadlock
     - Plane 0 goes down. The segmenter waits for a credit on it and stops.
     - ``case_failed_plane_transmits``
   * - ``CREDIT_PER_CELL``
     - cell dropped while coming
     - Cell 1 of a group waits for a credit, so no timing rule waits for it.
       After a timeout has marked planes 1 and 2 down, their lag bounds erase
       both in the next group, and cell 1, sent afterwards, is dropped on its
       way. Before the lag bound the same variant broke the order: the late
       cells were dropped as stale, the aligner gave up its sequence and
       delivered a late cell after a newer one.
     - ``case_credit_wait_whole_group``
   * - ``OPEN_GROUP_WAITS``
     - cell dropped while coming
     - The same trace with the group left open by an idle mapper.
     - ``case_sparse_traffic``
   * - ``DOWN_ALWAYS_ERASED``
     - cell dropped while coming
     - Planes 1 and 2 are marked down after a timeout. The next group is
       released at once with two erasures while both its cells are in flight.
     - ``case_down_plane_wait``
   * - ``FAILED_KEEPS_SEQ``
     - cell dropped while coming
     - A failed cell on plane 2 keeps its header sequence, one group ahead, and
       erases plane 2 while its good cell is on its way.
     - ``case_check_error_sequence_bits``
   * - ``FAILED_FIRST_KEPT``
     - cell dropped while coming
     - The same trace with the failed cell first after an empty buffer.
     - ``case_failed_first_cell``
   * - ``PREVIOUS_REGISTER``
     - deadlock
     - The far end masks plane 0 for three groups. The first cell after it
       fails and is labelled from the old register, four groups behind. No two
       heads agree, no head is oldest, and the buffers fill.
     - ``case_failed_cell_after_mask_gap``
   * - ``TIMER_ON_PRESENT``
     - deadlock
     - A group reaches no plane. The heads of the next groups are ahead, the
       timer waits for a present head, and the buffers fill.
     - ``case_group_lost_on_all_planes``
   * - ``TIMEOUT_WALKS``
     - order
     - After a stale drop and an idle link, each timeout releases an empty group
       until an old cell matches the expected sequence and is delivered again.
     - ``case_stale_then_idle``
   * - ``TIMER_KEEPS_SEQUENCE``
     - deadlock
     - Plane 0, from which the expected sequence came, goes down. The far end
       sends groups that reach no plane, the next heads on the other planes are
       far, the timer never starts, and the buffers fill.
     - ``case_far_heads_after_skip``
   * - ``AGREEMENT_ONLY``
     - deadlock
     - Plane 0 is down and plane 1 is masked at the far end only. Plane 2 alone
       delivers, agreement needs two planes, and the aligner never
       synchronises.
     - ``case_resync_one_plane``
   * - ``DOWN_BESIDE_MASKED``
     - cell dropped while coming
     - Plane 1 is marked down after a timeout and plane 2 is then masked. The
       next group is released at once with both erased while the cell of plane
       1 is in flight.
     - ``case_down_plane_beside_mask``
   * - ``FAILED_TAKES_EXPECTED``
     - cell dropped while coming
     - A guess counts as an ordinary failed cell. Plane 2 is masked while its
       cell of group A is in flight, and unmasked once A is released. The late
       cell fails its check, is labelled with the expected sequence B, and
       erases plane 2 for B while its good cell of B is on its way. This needs
       three faults.
     - ``case_failed_late_cell``
   * - ``GUESS_NOT_MOVED``
     - cell dropped while coming
     - The same trace with a guess that waits beside the other erasure but is
       never dropped for the intact cell of B behind it. The timeout erases
       both.
     - ``case_failed_late_cell``
   * - ``GUESS_ALWAYS_ERASED``
     - cell dropped while coming
     - A guess is erased at once beside a masked plane while the plane's cell
       of the group is on its way.
     - none, the testbench reaches the guess only beside an empty plane
   * - ``COMPARE_WHILE_PENDING``
     - pop of an empty FIFO
     - The compare after a decision sees the used heads as stale and drops them,
       then the decision pops the empty FIFO.
     - ``case_back_to_back_groups``
   * - ``FLUSH_AT_ONCE``
     - pop of an empty FIFO
     - Plane 2 goes down between the decision and its pop.
     - ``case_link_down_during_read``
   * - ``POP_ON_BUSY_SLOT``
     - two reads in one cycle
     - The second decision pops in the read cycle of word 1 of the first group.
     - ``case_read_cycle_spacing``
   * - ``CREDIT_AT_POP``
     - write into a slot being read
     - The credit returned at the pop lets a new cell into the slot before its
       word-1 read.
     - ``case_credit_after_word1``

Each run drives its trace at the ports of the full-size block and checks
that no cell is lost beyond what the specification allows, delivered twice or
out of order, that the credits add up, and that traffic returns to full rate
and drains once the faults end. Where the model's window is a cycle or two
wide and can't be aimed at from the ports, the run sweeps the fault over 16
cycle offsets from a clean state. The runs differ from the model's traces as
follows:

* ``case_partial_cell_loss`` loses part of a cell, which rule 3 makes safe,
  not the whole cell of ``SILENT_LOSS``.
* ``case_plane_outage`` holds each outage to 16 cycles, the shortest that rule
  2 allows in the testbench's link, and checks that no cell lands in slots
  granted after the outage.
* ``case_credit_after_word1``, ``case_back_to_back_groups`` and
  ``case_read_cycle_spacing`` reach the read and compare windows only through
  fast arrivals and ``cout`` stops, since the pop and word-1 read are internal.
  The fastest credit-to-cell loop at the ports is 3 cycles.
* ``case_failed_cell_after_mask_gap`` masks the plane at the transmitter for up
  to 500 groups, the reach of the transmit checker, so a label 960 or more
  groups behind is not produced.
* ``case_resync_one_plane`` masks two planes at the far end, since agreement
  needs three planes in the design.
* ``case_far_heads_after_skip`` makes the heads disagree by losing one group on
  two planes in the fabric.

One finding of the first model version has no variant. Counting link-down
planes in the agreement left an aligner with one working plane unsynchronised,
and the resynchronisation timeout of rule 12 now clears it as well. The bench
test ``case_resync_one_plane`` covers both.

What the Models Leave Out
=========================

The models leave out the following, which the testbench must cover:

* time itself, replaced by the stand-ins of section 3.5, so latency,
  throughput and the cost of a timeout (the design review findings on silent
  planes, parity throughput and skew at full rate) are not measured;
* payloads, the check computation, beats and partial beats, and flows, since a
  cell carries only its ghost tag, and idle cells are treated as ordinary cells;
* the reassembly buffer, pause and flow contexts, since stop is a free input;
* registers and counters other than the masks, the register port and the
  register-domain reset;
* sequences of more than three faults, more than one masked plane at each end,
  and more than one plane outage at a time;
* the lag bound itself, its measurement and the group age, which rule 21
  replaces by an event, and in the message model the hold of a group, which
  changes only whether a lone doubtful plane is waited for or rebuilt;
* in the pipeline model, sequences of three faults, which took 4,040,067
  states and 365 seconds on 3 threads and passed, outside the regular check;
* in the pipeline model, resynchronisation, far heads, sequence wrap and the
  receive mask, since a link-down flush stands for both flushes, and cells may
  arrive on every write cycle, faster than the real rate.

Running the Checks
==================

The make fragment ``model/model.mk`` gives the target ``model``, which runs
outside CI from the top Makefile or alone as ``make -f model/model.mk model``.
It needs the Debian package rumur. Each model is turned into C, compiled with
``cc -O2 -mcx16`` and run on 4 threads, with a limit of 300 seconds and 8 GiB per
run. A run that passes the time limit fails, and its model must then be cut
down. The logs are written to ``build/model/``.

A rule variant brings back its counterexample, for example
``make model LINK_VARIANT=DOWN_ALWAYS_ERASED`` or
``make model PIPELINE_VARIANT=CREDIT_AT_POP``. Both fail with the trace in the
log of the run.

Differences from the RTL
========================

The RTL follows the rules of section 3 except those listed below. All twenty
runs of ``make traces`` pass on the RTL of this revision. Two rules were taken
into the RTL after their runs deadlocked on the RTL of 2b34728: the timer now
runs on any live head and, at a timeout with only far heads, drops them and
gives up the sequence (rules 10 and 11, ``case_far_heads_after_skip``), and
resynchronisation takes the oldest head at the timeout (rule 12,
``case_resync_one_plane``).

Rules 6 and 9 were then taken into the RTL, with the lag bound of rule 21 as
the interface specification gives it (section "Release, Timeout and Down
Marks"). ``case_down_plane_wait``, ``case_down_plane_beside_mask`` and
``case_failed_late_cell``, which lost a cell still in flight on the RTL of
2b7a6e3, now pass, and the twelve testbench runs keep their figures. The
attempts on the way are listed below.

* Rule 9 alone, with the full timeout as the wait. ``case_resync_one_plane``
  delivered 5 cells in 1,000 cycles, since a plane masked only at the far end
  cost a timeout on every group.
* A lag bound measured from the timer whenever an intact head became present,
  with a lone doubtful plane erased at once. ``silent_plane`` ran at 416
  cells per 1,000 cycles at ALIGN_TIMEOUT 72, because lags measured in a
  backlog grew the bounds to 108 to 140 cycles. ``case_down_plane_wait``
  failed on its counters (ERASED2 7 against 4, REBUILT 3 against 0), because
  plane 2, one cycle behind plane 1, was erased and rebuilt once plane 1 had
  arrived. The hold of a group answers the second fault, and a lag taken only
  on an empty queue the first.
* Every down-marked plane waiting for its bound, alone as well.
  ``case_failed_plane_transmits`` ran at 906 cells per 1,000 cycles with one
  plane masked at the transmitter.
* A plane erased at once after one lapsed wait without a cell, proposed in the
  review to keep full rate at a long credit round trip. The message model with
  three faults lost a cell still on its way after such a plane resumed beside
  another erasure, so the rule was not kept, and the specification states
  the full-rate condition instead.

The differences that remain are listed below.

* The message model drops a guess at once when the intact cell with its
  sequence is queued behind it. The RTL moves the guess one group back one
  cycle after that cell is stored, and the aligner drops it as stale. The
  pipeline model follows the RTL, including a move under a pending pop.
* The RTL's timer runs only while a live plane holds a head, not after a
  stale drop (rule 10), so the aligner keeps its sequence when the links fall
  quiet after a stale drop.
* The message model loses whole cells only, and a cell lost in part returns
  its credit (rule 3). From revision 0x03 the RTL counts and frees a cell
  that lost its first beat by counting beats, and a cell that lost later
  beats followed by one that lost its first beat can count as one, which
  loses a credit (interface specification, section "Malformed Cells").
* Each model masks at most one plane at each end, so neither reaches an
  interval in which no plane carries the far end's cells. The rules of
  revisions 0x03 to 0x06 for it, the group sequence that skips groups no
  plane carries, the expected sequence that follows intact cells of masked
  planes, the oldest far head that sets it at the timeout, and agreeing far
  heads that set it to the oldest head once every live plane holds one
  (interface specification, sections "Groups, Parity and Idle Cells",
  "Synchronization" and "Release, Timeout and Down Marks"), are not
  model-checked. From revision 0x05 the RTL drops far heads at the timeout
  only where none is the oldest (rule 11), and drops a failed head 65 to 959
  groups ahead of the expected sequence as stale. From revision 0x06 agreeing
  far heads move the expected sequence only where no head is present or
  ahead and every live plane holds a head, or at the timeout.
* Rule 21 holds in the RTL only while a doubtful plane's cell comes within
  its lag bound. A plane whose skew has grown by more than the spread its
  measured group lacked, or that was never measured on a lone group, can be
  erased before its cell, and beside another erasure its data cell is lost.
* The RTL flushes a plane at once on link-down or mask, where rule 17 waits
  for a pending pop and read. ``case_link_down_during_read`` passes over 80
  attempts with the link falling 0 to 15 cycles after a group's last beat, so
  the stale read that the pipeline model shows was not seen at the ports.
