..
   ----------------------------------------------------------------------------
   function_lone_head.rst : function checks with the lone-head restarts
   ----------------------------------------------------------------------------

===========================================
Function checks with the lone-head restarts
===========================================

The function checks after the whole run on R7 left mutant 28 alive. It sets
``has_head[2]`` to 1 in the oldest-head search, in the term that compares
plane 2 with plane 3's candidate (rtl/sar_align.sv, line 167), so plane 2's
head sequence can veto plane 3 while plane 2 holds no head. The run was
repeated on the bench of e8e4ad1 as ``signoff run signoff/fairmont_sar.toml
--only lock,design,bench,mutants``, with the same result::

    PASS  mutants      2 of 2 items passed, 468 s
            note: survivor 28 (all): rtl/sar_align.sv:167: u_align.has_head[2] stuck at 1 ...

Cause
=====

A receive plane with an empty header queue drives the aligner's expected
sequence on its head output, because the failed-cell label is loaded there.
Plane 2 therefore shows the sequence from before a far-end restart while it
is silent. The restart in the ``resync`` run that aimed at this case had
plane 2 silent but planes 3 and 4 both sending. The mutant removed only
plane 3 as a candidate, and plane 4 held the same head, so the same sequence
was taken. A copy of the RTL with the term stuck for every candidate passed
as well, because the far end kept sending while the heads were dropped. The
new sequence walked from 486 to 933, within 64 groups of the stale 997, and
the aligner synchronised about 2,000 cycles after the restart, inside the
2,500 cycles that the run waits before it checks.

Fix
===

The ``resync`` run now ends with five restarts of the far end, one for each
plane. One plane sends, and the other four stay live but are masked at the
far transmitter, with the new sequence 512 groups from the old one. The
timeout must take the lone head. After 1,200 cycles the run checks STATUS
exactly (synchronized, the four silent planes marked down), then at least
240 far groups, 200 delivered cells (none for plane 4) and a LOST increase
of 3 cells per group (4 for plane 4) over 1,000 cycles, and a complete drain
in order. The run grew from 52,870 to 72,524 cycles, and its wall time from
0.6 s to 1.1 s.

On a copy of the RTL outside the repository with the mutant's term stuck,
the run fails at the plane 3 restart::

    BENCH FAIL cycle 63088: plane 3 the only one sending: register 0014 reads 00005fff, expected 0000dfff

With the term stuck for every candidate, it fails at the plane 0 restart
(STATUS 00007bff). The real RTL passes all twelve runs in Verilator, and the
``resync`` run passes in Poppy in four states.

Result
======

The function checks were run again on ca46092 as ``--only
lock,design,bench,mutants,coverage``. The figures before and after are
listed below.

==========================  ==============  ==============
Figure                      e8e4ad1         ca46092
==========================  ==============  ==============
Bench runs                  12 pass         12 pass
Mutants, all                29 of 30        30 of 30
Mutants, control logic      20 of 20        20 of 20
Line coverage               100% (R7)       100%, 700 of 700
Branch coverage             100% (R7)       100%, 256 of 256
``resync`` run, cycles      52,870          72,524
==========================  ==============  ==============

The repeated run on e8e4ad1 left coverage out, so its coverage figures are
those that ``signoff_r7.rst`` gives for the same bench.

Mutant 28 is now caught by ``test=resync``. Gate-level simulation, the
trace runs of ``make traces`` and the whole sign-off run were not repeated,
since the change is in the testbench alone. The restarts give each plane
the only head. A timeout with two heads less than 64 groups apart, where
the older one must be taken, is not checked by this run.
