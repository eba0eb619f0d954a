..
   ----------------------------------------------------------------------------
   signoff_r23.rst : release run R23 of the three blocks, excerpt
   ----------------------------------------------------------------------------

=========================================
Release run R23 of the three blocks
=========================================

R23 is ``make signoff LAYOUT_RUN=R23`` on a fresh clone of 0f71084 with an
empty build folder, the first run of the whole build with the 1.2 GHz
grade in it. It printed this line at its start::

    signoff: 92G free on the disk of /var/cache/fairmont/release/r23_build at the start

Two earlier tries of the same kind stopped before any sign-off. The first,
on 85ccbd7, ran the two layouts under ``make -j 2``, whose job slots reached
the stock flow and ran its placement steps at once, so that the repair
step found no placed database::

    [ERROR ORD-0007] .../3_5_place_dp.odb does not exist.

The layouts have run since then as two plain make calls in the background.
The second try, on 9946f6a, was stopped by hand once the development run
R21 had shown that the grade of that commit missed the insertion target.

1. Layouts
==========

The three layouts took 32 minutes side by side, 20:04 to 20:36: release
1.2's block to GDS in 22 minutes on CPUs 0 to 7, the grade in 26 minutes on
CPUs 8 to 14, and revision 2's ECO after them. Each came out byte for byte
as the run named below.

=============  ==========================  ===================  ================
Block          Run with the same database  Database SHA-256     DEF SHA-256
=============  ==========================  ===================  ================
Release 1.2    R16, R17, R18               8567848c0e4774c2     60fc87fb6640a1cd
Revision 2     R17, R18                    4718ed25e05d2d17     573e7e9599242d94
1.2 GHz grade  R22 (development build)     94304ee72b6c32d0     8cea7561e3cb2082
=============  ==========================  ===================  ================

2. Sign-off
===========

Release 1.2's sign-off took 86 minutes and ended as R16's and R18's did,
with the same figures::

    SIGNOFF PASS fairmont_sar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack   setup/func/SS:  0.038925 ns
    slack   hold/shift/FF:  0.012209 ns
    ir      drop:           1.9587 % (at most 3)
    power   total:          174.9 mW

Revision 2's sign-off did not finish. Twenty-six minutes in, with its
equivalence check ended OPEN on its listed row as in R18, the kernel's
out-of-memory killer stopped its main process, because a third sign-off
(the development check of R22's slack, clocks and electrical groups) ran
beside the two at that time::

    Out of memory: Killed process 1234 (python3) total-vm:13655356kB, anon-rss:9554024kB
    make[3]: *** [Makefile:379: signoff-layout-rev2] Error 137

It was not run again. Revision 2's database is R18's to the byte, and R18's
sign-off of it stands.

The grade's sign-off in R23 was stopped by hand after it had started,
because sign-off's slack group had already failed on that layout (R22)
in the development build, by 0.2 ps of hold in mode shift at FF, and the
fix was in R24 and R25 (``fairmont_sar_1200.rst``).

3. Other steps
==============

The read-back of both 1.1 GHz sets of views, their comparison, the read
paths and the project's own checks on both blocks passed, and so did the
twenty trace runs on each source (11 and 12 minutes). On the grade, the
read-back of its views, their comparison with revision 2's (outline and
pins equal) and its self-test, the read paths and the project's own checks
passed on R22's layout. The whole run took 2 hours 33 minutes, 20:04 to
22:37, and ended with these lines::

    signoff: failed: signoff-layouts
    signoff-1200: failed: signoff-layout
    signoff: a step failed

The skew schedule of release 1.2 that R23 wrote, with the setup path into
each SRAM added to each pin's paths, replaces the committed one.

4. What is open
===============

R23 is no release run of release 2.1: its grade is R22's, and revision 2's
sign-off did not finish. A fresh-clone ``make signoff`` of the commit that
holds R25's flow remains to be made, with nothing else beside it on the
machine.
