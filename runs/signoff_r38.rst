..
   ----------------------------------------------------------------------------
   signoff_r38.rst : sign-off of revision 6 in both grades, excerpt
   ----------------------------------------------------------------------------

=======================================
Sign-off of revision 6, run R38
=======================================

R38 is one uninterrupted ``make signoff LAYOUT_RUN=R38`` on a fresh clone
of commit 1b05dc5, with both grades of revision 6 and the down marks of
every decision of the alignment timeout (``fairmont_sar_rev6.rst``). It
ran from 03:01 to 07:05 UTC. It rebuilt release 1.2 to the byte of R16's
database (8567848c0e4774c2) and its views, and laid out both grades
(final databases 8c897735caed8e9c at 1.1 GHz and 5846d2c74f2cc68d at
1.2 GHz, sha256 prefixes). The ECO's reroute of detoured wires closed at
its first call in both grades (``Violations left: 0``). ``make signoff``
ended with ``signoff: every step passed``. Both grades are signed off in
R38. R37, the release run of commit 1d6230a, was cut off when its machine
was replaced, and left no figures.

1. The 1.1 GHz grade
====================

Sign-off took 93 minutes and ended::

    SIGNOFF PASS fairmont_sar_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup is +25.9 ps in mode func at SS, from plane 2's
``rx_data[78]`` to its header FIFO ``entry[16][15]``. The worst hold is
+9.2 ps in mode shift at FF, from ``cin_data[212]`` to
``u_ingress.in_data[212]`` (+13.1 ps in mode func at FF). The IR check
read::

    drop/VDD: 2.2209 % (at most 3), 15.5 mV at clkbuf_0__022891_ (349.704, 125.55)
    drop/VSS: 2.2099 % (at most 3), 15.5 mV at input55 (349.056, 125.28)

and the slew check a worst pin of 282.5 ps at SS against 320 ps. The
mutant check caught 30 of 30 drawn mutants and 20 of 20 control mutants.
The views, their read-back and the comparison with release 1.2's passed
(outline and every pin equal), with the self-test failing on its bad
case. With ``scan_en`` left free the shift view SDC reads -20.0 ps of
hold at FF and -11.9 ps at SS. The project's own checks passed::

    PASS clock tree: SS insertion 346.1, skew 39.1, offsets -4.0 to 53.1, worst miss -4.9; FF insertion 219.1, skew 27.8, offsets -3.7 to 34.1, worst miss +7.1 ps (limits 350.0, 80.0, 150.0, within 15.0 of plan)
    PASS hold buffers: 369.6 um2, 2.52% of cell area (limit 10%); SRAM inputs 0.06%, scan chains 0.46%, ports 0.82%, other 1.18%
    PASS SLVT share: 1.92% of 90302 cells (limit 25%), utilisation 51.2% (plan 48%)
    PASS reset X, RTL: 28 control outputs known over 584 clk_core and 129 clk_reg samples
    PASS reset X, netlist: 28 control outputs known over 584 clk_core and 129 clk_reg samples
    PASS scan shift: 16 chains, 20576 flops, 1430 shifts each (longest chain 1366 + 64)

and each self-test failed on its bad case. The SS insertion of 346.1 ps
meets the 350 ps target with the SLVT clock gates of db5aed5, which R38
lays out for the first time. R36 read 351.3 ps with LVT gates.

2. The 1.2 GHz grade
====================

Sign-off ran beside the 1.1 GHz grade and took 101 minutes. It ended::

    SIGNOFF PASS fairmont_sar_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup is +29.2 ps in mode func at SS, from ``prx1_hdr[26]`` to
plane 1's ``rx_hdr[26]``, and the worst hold +2.0 ps in mode shift at FF,
from ``u_reg_bridge.request_wdata[19]`` to ``acc_wdata[19]`` (+11.5 ps in
mode func at FF). The IR check read::

    drop/VDD: 1.9841 % (at most 3), 13.9 mV at input169 (324.189, 129.33)
    drop/VSS: 2.1594 % (at most 3), 15.1 mV at input350 (318.465, 129.06)

and the slew check a worst pin of 279.8 ps at SS. The mutant check caught
30 of 30 and 20 of 20. The views, their read-back and the comparison with
release 1.2's passed. With ``scan_en`` left free the shift view SDC reads
-51.1 ps of hold at FF and -70.8 ps at SS. The project's own checks
passed::

    PASS clock tree: SS insertion 335.1, skew 40.5, offsets -5.6 to 52.2, worst miss -8.9; FF insertion 217.7, skew 27.9, offsets -5.6 to 38.3, worst miss +11.3 ps (limits 350.0, 80.0, 150.0, within 15.0 of plan)
    PASS hold buffers: 303.0 um2, 2.10% of cell area (limit 10%); SRAM inputs 0.01%, scan chains 0.36%, ports 0.76%, other 0.96%
    PASS SLVT share: 14.29% of 88629 cells (limit 25%), utilisation 50.9% (plan 48%)
    PASS scan shift: 16 chains, 20576 flops, 1430 shifts each (longest chain 1366 + 64)

with both reset X checks passing as in the 1.1 GHz grade, and each
self-test failing on its bad case.

3. Revision 6's runs
====================

The twenty trace runs passed (``make traces-rev6``), and so did the
twelve own runs (``make cases-rev6``) with the figures of
``fairmont_sar_rev6.rst``, ``case_timeout_marks_far_heads`` included.
``make timeout-marks-selftest``, ``pair-case-rev3``, ``pair-case-rev4``
and ``pair-case-rev5`` failed on their bad copies as they must. The
register reset check read 95 reads in 5 phases on the release RTL and on
revision 6, and its self-test failed on its bad copy. ``signoff-revision``
ended with every step passed.

The main figures against R36 (revision 5) are listed below.

=================================  ==============  ==============  ==============  ==============
Figure                             1.1 GHz, R36    1.1 GHz, R38    1.2 GHz, R36    1.2 GHz, R38
=================================  ==============  ==============  ==============  ==============
Setup, worst, SS                   +28.1 ps        +25.9 ps        +18.2 ps        +29.2 ps
Hold, worst                        +2.7 ps         +9.2 ps         +1.7 ps         +2.0 ps
clk_core insertion, SS             351.3 ps        346.1 ps        342.8 ps        335.1 ps
Skew outside the schedule, SS      38.6 ps         39.1 ps         44.9 ps         40.5 ps
Hold buffers, FF                   1.54%           2.52%           1.85%           2.10%
SLVT share                         2.08%           1.92%           16.66%          14.29%
Worst static drop                  2.03%           2.22%           2.12%           2.16%
Power, workload at TT              176.1 mW        176.7 mW        193.5 mW        193.3 mW
Synthesized cells                  70,194          69,961          70,265          70,365
=================================  ==============  ==============  ==============  ==============

4. Not run or open
==================

The shift-mode hold read with ``scan_en`` free misses at FF in both grades
(-20.0 and -51.1 ps), less than in R36, and its paths were not read.
CI's steps ran on a fresh clone of 1b05dc5 with an empty HOME beside R38's
revision steps and passed (``ci: every step passed``, 67 minutes).
