..
   ----------------------------------------------------------------------------
   signoff_r14.rst : whole sign-off run on R14, excerpt
   ----------------------------------------------------------------------------

==============================
Whole sign-off run on run R14
==============================

R14 is the release run, on a fresh clone of 8535977 with an empty build
folder. ``make final`` built the block from synthesis to GDS, and ``make
signoff`` went on from it: the views, ``signoff run
signoff/fairmont_sar.toml -j 6 --record`` on six pinned CPUs (87 minutes),
the read-back of the views, the read paths, the project's own checks and
the twenty trace runs. The sign-off run ended in SIGNOFF PASS and wrote
``runs/signoff.csv``.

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
    slack       hold/func/FF:   0.011169 ns, u_egress cout_data[231] to u_rebuild low_part[272]/SI
    slack       hold/shift/FF:  0.002821 ns, u_reg_bridge request_wdata[10] to acc_wdata[10]
    clocks      slew/func/TT:   33.214 ps (at most 60); 0 of 20422 pins over
    clocks      port_skew/func/SS/clk_core: 0.027577 ns (at most 0.04545)
    electrical  slew/func/SS:   0 pins over; worst remap17550/B 0.2805 ns (at most 0.32)
    electrical  port_buffers:   0 ports meet logic with no buffer or pad between
    ir          drop/VDD:       1.9489 % (at most 3), 13.6 mV
    ir          drop/VSS:       1.9596 % (at most 3), 13.7 mV
    power       total:          174.9 mW on test=workload, mode func, corner TT
    coverage    lines:          100 %, 772 of 772; branches 100 %, 300 of 300
    mutants     all 30 of 30, control 20 of 20 caught
    goals       bench_egress_latency_cycles: 9 (at most 11)

The figures against the whole run on R9 are listed below.

==========================  ==========  ==========
Figure                      R9          R14
==========================  ==========  ==========
Setup slack, SS             +19.0 ps    +38.9 ps
Hold slack, FF              +14.1 ps    +2.8 ps
Worst slew, SS              344.1 ps    280.5 ps
Clock slew, TT              37.8 ps     33.2 ps
Port skew, SS               35.9 ps     27.6 ps
Worst IR drop               1.95%       1.96%
Power, TT                   174.8 mW    174.9 mW
Placed cells                95,401      87,599
Synthesized cells           69,150      69,150
Line coverage               99.7%       100%
Mutants caught, control     19 of 20    20 of 20
==========================  ==========  ==========

The worst hold is in mode shift at FF, on a path from a register that
clk_reg clocks in mode func to one that clk_core clocks, both on clk_scan
in mode shift through different muxes and trees. The flow's ECO aims at
5 ps of hold there, and sign-off reads a few ps less than the flow on this
class of path (R13 missed by 2.7 ps where the flow read +3.6 ps, section
2.14 of ``fairmont_sar_layout.rst``). A separate hold margin for the ECO's
shift round is the next step; it has not been run.
