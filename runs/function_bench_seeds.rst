..
   ----------------------------------------------------------------------------
   function_bench_seeds.rst : sign-off bench runs at 200 seeds
   ----------------------------------------------------------------------------

=================================
Sign-off bench runs at 200 seeds
=================================

Sign-off runs every run of the testbench at seed 1. A seed sets the link
latencies, the traffic and the fault plans. With ``+seed=8`` the ``resync``
run had been seen to fail on revisions 5 and 6, and the failure had not
been traced. Every run was therefore repeated at seeds 1 to 200, on
release 1.2's RTL (``make bench-seeds``) and on revision 6's copy
(``make bench-seeds-rev6``), both at commit 5996b0f. The two give the
same failing seeds::

    workload         0 of 200 seeds fail
    latency          0 of 200 seeds fail
    check_errors    10 of 200 seeds fail: 37 50 76 122 141 143 153 154 157 159
    silent_plane     0 of 200 seeds fail
    sparse           0 of 200 seeds fail
    resets           0 of 200 seeds fail
    pause            0 of 200 seeds fail
    skew             0 of 200 seeds fail
    erasures         0 of 200 seeds fail
    registers        0 of 200 seeds fail
    tx_planes        0 of 200 seeds fail
    resync          23 of 200 seeds fail: 8 12 38 42 44 45 71 82 105 111 124 126
                          128 132 133 143 149 153 178 191 193 196 200

Ten of the twelve runs pass at every seed. The two failing runs were traced
on revision 6 at seeds 8 and 37, with a monitor of the aligner's decisions
added to a copy of the bench that is not kept. In both the block does what
the interface specification states, and the bench expects more than the
specification gives. No RTL was changed.

1. resync: a lone head taken after a restart out of step
=========================================================

The run restarts the far end with its planes 0, 100 and 200 groups apart,
so that no three planes agree, and then requires that no cell is delivered
in the next 800 cycles. The timeout counter runs while any live plane holds
a head, and dropping heads does not restart it (section "Release, Timeout
and Down Marks"). Once it has expired, the aligner takes E from the oldest
head at the first decision where the held heads lie within 64 groups of it
(section "Synchronization"). At seed 8 the planes sat at offsets 100, 100,
200, 0 and 0, and at cycle 9080 plane 0 alone held a head::

    DBG 9080 up=11111 hv=00001 seqs(p0..p4)= [767, 767, 867, 668, 668] exp=618 sync=0 ... set=1 told=1
    DBG 9082 up=11111 hv=11111 seqs(p0..p4)= [767, 767, 867, 668, 668] exp=767 sync=1 ... rel=1 far=11100

E was set to 767. The groups 767 to 798 were released with planes 2 to 4
far and erased, and the intact cells of planes 0 and 1 were delivered, 64
in all. No group followed 798, and at the next timeout (cycle 9400) the
far heads, 199 groups apart, were dropped and the aligner became
unsynchronized. The run's STATUS check 800 cycles after
the restart therefore passes, and only its count of delivered cells fails.
The scoreboard, which checks every cell at ``cout``, found none of the 64
wrong or out of order. At the other failing seeds 30 to 66 cells were
delivered, and those runs were not traced.

2. check_errors: a down mark left by the last late failed cell
===============================================================

The counters in this run are set against the bench's fault plan, which
does not follow the down marks. The last of the sixteen rounds of the
late-failed-cell part drops plane 0's cell of a group, so the timeout
releases that group and marks plane 0 down. The first group of the
following full-rate part, 605 at seed 37, then met plane 0 as a doubtful
plane beside no other erasure, which is erased at once (section "Release,
Timeout and Down Marks")::

    DBGA 27992 hv=11110 ... E=605 sync=1 down=00001 doubt=00001 erased=00001 good=11110 rel=1
    DBGA 27994 hv=01111 seq(p0..4)=[605, 606, 606, 606, 606] E=606 sync=1 down=00000 ...

Plane 0's cell arrived two cycles after the other four, was dropped as
stale and cleared the mark. The group was rebuilt from parity and
delivered, and ERASED0 and REBUILT read one above the bench's count::

    BENCH FAIL cycle 47188: check_errors: counters (read/expected) ERASED0=108/107 REBUILT=382/381

The other nine failing seeds give the same one-cell difference on plane 0
and were not traced.

3. Result
=========

Both failures stay as listed misses of the sign-off bench, whose runs are
kept as they are. Sign-off runs seed 1, at which both pass. Two gaps remain
open:

* No run requires the lone-head synchronization at a restart out of step.
  The ``resync`` run's other restarts take a lone head on purpose, with the
  other planes silent.
* No run checks the erasure counters across a down mark that a dropped
  cell leaves behind at the end of a part.
