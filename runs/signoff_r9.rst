..
   ----------------------------------------------------------------------------
   signoff_r9.rst : whole sign-off run on R9, excerpt
   ----------------------------------------------------------------------------

=============================
Whole sign-off run on run R9
=============================

R9 is ``make signoff`` on a fresh clone of cac1d61 with an empty build
folder, the release run. It rebuilt the block from synthesis to GDS and its
views, ran ``signoff run signoff/fairmont_sar.toml -j 6 --record`` on six
pinned CPUs (76 minutes), read the views back, reported the read paths, and
ran the project's own checks and the twenty trace runs. The sign-off run
ended in SIGNOFF FAIL on one check, and wrote ``runs/signoff.csv``.

=============================================  ========================================
Checks                                         Status
=============================================  ========================================
lock, design, bench, coverage, mutants         pass
size, equiv, rtl, structure, crossings         pass
gatesim, power, ir                             pass
placement, macros, grid, routing               pass
drc, lvs                                       pass
corners, parasitics, slack, clocks             pass
sdc, constrained, exceptions, goals            pass
electrical                                     FAIL, 11 of 13 items
frozen, antenna, rebuilt, levels, faults       n/a
record                                         n/a (written, not compared)
=============================================  ========================================

The lines of report.json that carry the targets, shortened, are these::

    slack       setup/func/SS:  0.018987 ns, g_rx[2] rx_data[61] to g_rx[2] fill[4]
    slack       hold/func/FF:   0.017615 ns, g_tx[2] link_data[67] to link_data[64]/SI
    slack       hold/shift/FF:  0.014115 ns, prx3_data[38] to g_rx[3] rx_data[38]
    clocks      slew/func/TT:   37.802 ps (at most 60); 0 of 20422 pins over
    clocks      port_skew/func/SS/clk_core: 0.0359 ns (at most 0.04545)
    electrical  slew/func/SS:   1 pins over; worst load_slew22811/A 0.3441 ns (at most 0.32)
    electrical  slew/func/TT:   0 pins over; worst load_slew22811/A 0.2971 ns (at most 0.32)
    ir          drop/VDD:       1.712 % (at most 3), 12 mV
    ir          drop/VSS:       1.9459 % (at most 3), 13.6 mV
    power       total:          174.8 mW on test=workload, mode func, corner TT
    coverage    lines:          99.741 %, not rtl/sar_rx_plane.sv:329 and :330
    mutants     control:        19 of 20 caught; survivor 102, head_guess clear in g_rx[4]
    goals       bench_egress_latency_cycles: 9 (at most 11)

The figures against the whole run on R7 are listed below.

==========================  ==========  ==========
Figure                      R7          R9
==========================  ==========  ==========
Setup slack, SS             +19.8 ps    +19.0 ps
Hold slack, FF              +15.3 ps    +14.1 ps
Clock slew, TT              35.6 ps     37.8 ps
Worst IR drop               2.47%       1.95%
Power, TT                   173.2 mW    174.8 mW
Synthesized cells           68,250      69,150
Line coverage               100%        99.7%
Mutants caught, control     20 of 20    19 of 20
==========================  ==========  ==========

The failing item is one buffer input on scan_mode's net (first taken for a
net of the rebuild; read in ``fairmont_sar_layout.rst``, section 2.12), at
SS in both modes. The flow's extraction read 251 ps there, against 344 ps in sign-off's,
so the ECO's slew repair, which keeps 10% of the limit in hand, saw nothing
to do. A run with 30% in hand in the ECO's last round (R10, cf283a7) added
194 buffers and missed setup by 89.4 ps on its final extraction, and was
taken back.

The project's own checks failed the clk_core insertion: 358.2 ps late at SS
against 350 ps, at ``g_tx[2].u_tx_plane.link_data[9]``, with 55.5 ps of skew
among the flops (R8: 344.1 ps and 28.6 ps). The cause was not read in this
session. Both misses stand in ``signoff/pending``.

The uncovered relabel branch and the surviving mutant lie in the aligner
change. The check-errors run gained a test for each after the release run
(4c2f668), and sign-off's function checks on that bench caught 20 of 20
control mutants with 100% of lines and branches
(``runs/function_doubtful_planes.rst``). The whole run was not repeated for
this bench change.

Power and IR drop rest on the SRAMs' stated figures and typical-only views,
and are estimates. The DRC deck ran on a sample of the die's windows, which
sign-off draws.
