..
   ----------------------------------------------------------------------------
   signoff_r27.rst : release run R27 of the three blocks, excerpt
   ----------------------------------------------------------------------------

=========================================
Release run R27 of the three blocks
=========================================

R27 is ``make signoff LAYOUT_RUN=R27`` on a fresh clone of 0ef2386 with an
empty build folder, on a machine of the same kind laid anew, the release
run of release 2.1. The commit's build files are those of 90964f6, the
commit after R25 that gives the grade's power workload the grade's period;
the commits after it changed records and documents only. Nothing else ran
on the machine beside it. It started at 04:05 UTC and printed this line::

    signoff: 120G free on the disk of /var/cache/fairmont/release/r27_build at the start

R26, the same command on the same commit on the machine before, was cut
off about 4 hours 20 minutes in, when that machine was shut down, and its
build folder and logs went with it. Before that, as read from its log
while it ran, its three layouts had come out byte for byte as the
databases below, release 1.2's sign-off had ended in SIGNOFF PASS and
revision 2's in SIGNOFF OPEN on its listed row, both with R18's figures,
and the other steps of the two 1.1 GHz blocks had passed. The grade's
sign-off had passed every check group up to drc and was in its audit of
the constraints. R26 decided nothing that R27 does not repeat, and no
figure below is from it.

1. Layouts
==========

Release 1.2's block went to GDS on CPUs 0 to 7 in 31 minutes, and the
grade, which starts once release 1.2's placement has written the pins that
it copies, on CPUs 8 to 14 in 41 minutes. Revision 2's ECO followed, and
the layouts ended 49 minutes after the start, at 04:54. Each database came out byte
for byte as the run named below.

=============  ==========================  ===================  ================
Block          Run with the same database  Database SHA-256     DEF SHA-256
=============  ==========================  ===================  ================
Release 1.2    R16, R17, R18, R23          8567848c0e4774c2     60fc87fb6640a1cd
Revision 2     R17, R18, R23               4718ed25e05d2d17     573e7e9599242d94
1.2 GHz grade  R25 (development build)     b58ed4d861e0c57f     56ecbc4b017068f8
=============  ==========================  ===================  ================

The flow's own extraction of the grade read +12.4 ps of setup at SS and
+14.6 ps of hold at FF in mode func, as in R25.

2. Sign-off of release 1.2 and revision 2
=========================================

The two 1.1 GHz sign-offs ran side by side with ``--record`` and took 121
minutes together (110 minutes for release 1.2, 114 for revision 2).
Release 1.2's ended in SIGNOFF PASS with R16's and R18's figures::

    SIGNOFF PASS fairmont_sar: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.038925 hold_slack_ns=0.012209 power_mw=174.89 ir_drop_pct=1.9587

Revision 2's ended as R18's did, open on its one listed row::

    OPEN  equiv        5 of 6 items passed, 2350 s
            error registers: 2 of 20422 registers' next states are undecided:
            g_rx[0].u_rx_plane.check_error, g_rx[0].u_rx_plane.entry[1][1]
    SIGNOFF OPEN fairmont_sar_rev2 (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.031976 hold_slack_ns=0.012127 power_mw=174.9

The equivalence check of this sign-off version (1.6d) left the same two
registers undecided as the version of R17 and R18. The figures that both
runs wrote to ``runs/signoff.csv`` equal the committed rows to the byte.

Every sign-off of R27 reported its lock check as not applicable. That
check compares the checkout's locked limits and testbench with the
reference copy of the locked files in a folder beside the checkout, and
the release clone was made in a folder that had no such copy, where R16's
and R18's had one (28 checks passed there).After the run, a folder with that copy was
linked beside the clone and ``signoff run --only lock`` was run on each of
the three configurations, each with its own output folder; all three
passed (3, 2 and 3 items)::

    PASS  lock         3 of 3 items passed, 0 s


3. Sign-off of the 1.2 GHz grade
================================

The grade's sign-off started when the two 1.1 GHz ones had ended, at
about 07:00, ran with ``--record`` on CPUs 0 to 7 beside the 1.1 GHz
blocks' other steps, and took 98 minutes. It ended in SIGNOFF PASS::

    PASS  frozen       4 of 4 items passed, 358 s
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed, 759 s
    PASS  ir           2 of 2 items passed, 2223 s
    PASS  drc          3 of 3 items passed, 3012 s
    PASS  sdc          22 of 22 items passed, 5918 s
    SIGNOFF PASS fairmont_sar_1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures, from its report, are these (SS and FF in both modes)::

    setup/func/SS   0.024984 ns    hold/func/FF    0.012441 ns
    setup/shift/SS  4.923177 ns    hold/shift/FF   0.012441 ns
    electrical slew/func/SS: 0 pins over; worst load_slew27620/A 0.3008 ns (at most 0.32)
    port_skew/func/SS/clk_core: 0.01991 ns (at most 0.04165)
    drop/VDD: 1.9264 % (at most 3), 13.5 mV
    drop/VSS: 2.1563 % (at most 3), 15.1 mV
    power total: 192.29 mW on the workload at TT
    registers: 20422 of 20422 registers' next states proved equal to the synthesised netlist
    frozen: pins 0 changes, pin_order 0 changes, outline 0 changes

Setup, hold, slew and IR drop equal those that R25's runs read on the same
database, and this time power and IR drop passed in the same run as every
other check. The run wrote the grade's power, 192.294 mW, to
``runs/signoff.csv``; its other figures equal the committed rows.

4. Other steps
==============

Every other step passed. On the 1.1 GHz blocks: the read-back of both sets
of views (5 minutes), their comparison, the read paths, the project's own
checks on release 1.2 (7 minutes) and on revision 2 (4 minutes) with the
cone check, and the twenty trace runs on each source (12 and 14 minutes).
On the grade, beside them::

    PASS views read-back slow: 2807 pins timed, worst setup 307.2 ps, worst hold 98.3 ps
    PASS views read-back fast: 2807 pins timed, worst setup 553.2 ps, worst hold 38.8 ps
    PASS same boundary: outline and every pin of the abstract equal
    PASS clock tree: SS insertion 332.4, skew 31.7, offsets -6.1 to 52.4, worst miss -6.1;
         FF insertion 219.2, skew 29.4, offsets -7.7 to 34.8, worst miss +7.8 ps
    PASS hold buffers: 381.8 um2, 2.65% of cell area (limit 10%); SRAM inputs 0.03%,
         scan chains 0.65%, ports 0.67%, other 1.29%
    PASS SLVT share: 13.85% of 87746 cells (limit 25%), utilisation 50.9% (plan 48%)
    PASS reset X, RTL: 28 control outputs known over 584 clk_core and 129 clk_reg samples
    PASS reset X, netlist: 28 control outputs known over 584 clk_core and 129 clk_reg samples
    PASS scan shift: 16 chains, 20422 flops, 1420 shifts each (longest chain 1356 + 64)
    signoff-scripts: every check and self-test passed

The self-tests of the comparison and of the own checks failed on their bad
inputs, as they must. The view read-back prints the shift view SDC's hold
at FF, -61.5 ps, with ``scan_en`` left free, without judging it (section
5). The whole run took 4 hours 33 minutes, 04:05 to 08:38, and ended
with these lines::

    signoff-1200: every step passed
    signoff: every step passed

5. What is open
===============

* The lock check was not applicable in the three sign-offs of the run, as
  section 2 says, and passed on its own after it.
* In the grade's shift view SDC, ``scan_en`` misses hold at FF by 61.5 ps
  into the SE pins of the register bridge's clk_reg registers when left
  free; sign-off holds ``scan_en`` at 1 and does not time it.
* Revision 2's equivalence stays open on its listed row, with the same two
  registers under sign-off version 1.6d.
* The layouts took 49 minutes against R23's 32, and the two 1.1 GHz
  sign-offs 110 and 114 minutes against R18's 94 and 92, on databases
  equal to the byte; the cause was not traced.
