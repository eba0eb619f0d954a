..
   ----------------------------------------------------------------------------
   function_doubtful_planes.rst : function checks after the doubtful-plane rules
   ----------------------------------------------------------------------------

=================================================
Function checks after the doubtful-plane rules
=================================================

The aligner of 0a17fd8 waits for a doubtful plane up to its lag bound, and a
receive plane labels a failed cell on an empty queue as a guess, which the
next intact cell settles. The function checks were run on 4af0788, with that
RTL and the bench that passed the protocol-model trace runs, as
``signoff run signoff/fairmont_sar.toml --only
lock,design,bench,mutants,coverage -j 2``. The mutant draw moved with the
RTL, and one survivor was left::

    PASS  mutants      2 of 2 items passed, 537 s
            note: survivor 102 (control): rtl/sar_rx_plane.sv:365: bit 0 of a constant inverted in 'head_guess <= 1'b0;', in the logic of g_rx[4].u_rx_plane.head_guess

Coverage also lost one branch, the relabel of a guess::

    branches  99.667 % (at least 90), 299 of 300 covered; not rtl/sar_rx_plane.sv:329 (if)

Mutant 28 of the earlier run (``has_head[2]`` stuck at 1 in the oldest-head
search, now at rtl/sar_align.sv, line 170) was drawn again and is caught by
``test=resync``, so the lone-head restarts still serve on the new RTL.

1. Cause
========

Mutant 102 sets ``head_guess`` of plane 4 to 1 whenever the head is popped
with entries left behind it, and whenever a guess is relabelled or
confirmed. An intact head that is flagged as a guess changes nothing at the
ports, because a guess only matters for a failed head. A failed head that is
flagged wrongly becomes doubtful instead of erased. Alone it is still
settled at once, so the bench saw a difference only where a failed cell
stood behind a queued cell beside another erasure. The runs that break
cells behind queued cells (``early_plane_faults`` in ``test=check_errors``)
had no second erasure in those groups, and the runs with two erasures check
counters and order but not the time at which a group leaves.

The relabel branch is reached only by a failed cell that arrives after its
group was released under a receive mask, followed by the intact next cell
of the plane while the group still waits. The trace run
``case_failed_late_cell`` drives exactly this, but it is not among the
twelve sign-off runs.

2. Fix
======

``test=check_errors`` now measures the egress latency of a broken cell
beside a masked plane. For each plane in turn, with that plane at a link
latency of 2 cycles and the others at 30, the next plane is masked in
RX_MASK and a pair of groups is sent 12 cycles apart, with the early
plane's cell of the second group broken. That cell is stored behind the
queued cell of the first group, so it is an ordinary failed cell and the
second group leaves as soon as its last plane has arrived. The run checks
that both groups are measured and that each leaves within the egress limit
of 11 cycles. The link model now counts a cell that arrives whole but fails
its check towards the last beat of its group, since only then can such a
group be measured.

The run then calls the trace ``align_failed_late_cell``, which relabels a
late failed cell on plane 2 sixteen times and checks that group B keeps the
cell that the rebuild must restore. The run grew from 33,627 to 46,212
cycles, and its simulation time from 0.29 s to 0.39 s.

On a copy of the RTL outside the repository with the mutation in plane 4
alone, ``test=check_errors`` fails at the plane 4 pair::

    BENCH FAIL cycle 18639: group with a broken cell on plane 4 behind a queued cell, beside masked plane 0, left 36 cycles after its last beat, at most 11 allowed

The same run passes on the real RTL, where the five pairs leave 7 to 9
cycles after their last beat::

    [18639] broken cell on early plane 4 beside masked plane 0: egress latency 8 cycles
    FIGURE broken_cell_beside_mask_latency_cycles 9

3. Result
=========

The function checks were run again on 3bf4c67 with their own output
folder. Mutant 102 is now caught by ``test=check_errors`` and mutant 28 by
``test=resync``, and no line or branch is left uncovered::

    PASS  mutants      2 of 2 items passed, 496 s
    branches  100 % (at least 90), 300 of 300 covered

The figures before and after are listed below.

==========================  ==============  ==============
Figure                      4af0788         3bf4c67
==========================  ==============  ==============
Bench runs                  12 pass         12 pass
Mutants, all                30 of 30        30 of 30
Mutants, control logic      19 of 20        20 of 20
Line coverage               770 of 772      772 of 772
Branch coverage             299 of 300      300 of 300
``check_errors`` cycles     33,627          46,212
==========================  ==============  ==============

Gate-level simulation, the trace runs of ``make traces``, the runs in the
simulator in four states and the whole sign-off run were not repeated,
since the change is in the testbench alone. The confirm of a guess (a guess
followed by the intact cell of the next group) is reached by the bench, but
the time at which its group leaves is not checked, because the interface
specification gives no latency for a group that waits for a guess.
