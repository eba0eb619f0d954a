..
   ----------------------------------------------------------------------------
   signoff_r16.rst : whole sign-off run on R16, excerpt
   ----------------------------------------------------------------------------

==============================
Whole sign-off run on run R16
==============================

R16 is the release run of release 1.2, ``make signoff`` on a fresh clone of
cc4105e with an empty build folder. It built the block from synthesis to
GDS in 28 minutes, wrote the views, and ran ``signoff run
signoff/fairmont_sar.toml -j 6 --record`` on six pinned CPUs. The sign-off
run took 93 minutes, ended in SIGNOFF PASS and wrote ``runs/signoff.csv``.

=============================================  ========================================
Checks                                         Status
=============================================  ========================================
lock, design, bench, coverage, mutants         pass
size, equiv, rtl, structure, crossings         pass
gatesim, power, ir                             pass
placement, macros, grid, routing               pass
drc, lvs                                       pass
corners, parasitics, slack, clocks             pass
electrical                                     pass
sdc, constrained, exceptions, goals            pass
frozen, antenna, rebuilt, levels, faults       n/a
record                                         n/a (written, not compared)
=============================================  ========================================

The lines of report.json that carry the targets, shortened, are these::

    slack       setup/func/SS:  0.038925 ns, g_rx[2] rx_data[20] to g_rx[2] fill[4]
    slack       hold/func/FF:   0.015507 ns, g_rx[2] odd_beat[61] to g_rx[2] even_beat[44]/SI
    slack       hold/shift/FF:  0.012209 ns, u_reg_bridge request_wdata[27] to acc_wdata[27]
    clocks      slew/func/TT:   33.214 ps (at most 60); 0 of 20422 pins over
    clocks      port_skew/func/SS/clk_core: 0.027513 ns (at most 0.04545)
    electrical  slew/func/SS:   0 pins over; worst remap17550/B 0.2803 ns (at most 0.32)
    electrical  port_buffers:   0 ports meet logic with no buffer or pad between
    ir          drop/VDD:       1.9489 % (at most 3), 13.6 mV
    ir          drop/VSS:       1.9587 % (at most 3), 13.7 mV
    power       total:          174.9 mW on test=workload, mode func, corner TT
    coverage    lines:          100 %, 772 of 772; branches 100 %, 300 of 300
    mutants     all 30 of 30, control 20 of 20 caught
    goals       bench_egress_latency_cycles: 9 (at most 11)

The wall time of each check group, as ``scripts/check_times.py`` read it
from report.json, is listed below. The checks of a group share tool sessions
and run side by side, so a group takes as long as its slowest check.

==========  ===============  ========
Group       Slowest check    Minutes
==========  ===============  ========
function    mutants          44.0
logic       rtl              28.6
timing      sdc              93.2
layout      ir               30.2
decks       drc              43.5
other       design           1.0
==========  ===============  ========

The timing group is the whole run. Its two audit sessions at SS, one for
each mode, started 10 minutes into the run and took 83 minutes (func) and
77 minutes (shift). The figures against R14 are listed below.

==========================  ==========  ==========
Figure                      R14         R16
==========================  ==========  ==========
Setup slack, SS             +38.9 ps    +38.9 ps
Hold slack, shift, FF       +2.8 ps     +12.2 ps
Hold slack, func, FF        +11.2 ps    +15.5 ps
Worst slew, SS              280.5 ps    280.3 ps
Clock slew, TT              33.2 ps     33.2 ps
Port skew, SS               27.6 ps     27.5 ps
Worst IR drop               1.96%       1.96%
Power, TT                   174.9 mW    174.9 mW
Placed cells                87,599      87,633
Sign-off run                87 min      93 min
==========================  ==========  ==========

The read-back of the views passed after the sign-off run. The disk of the
machine then filled up, and the read paths, the own checks and the trace
runs failed on it. Run again from the same build folder, they passed
(section 2.17 of ``fairmont_sar_layout.rst``).
