..
   ----------------------------------------------------------------------------
   signoff_r7.rst : whole sign-off run on R7, excerpt
   ----------------------------------------------------------------------------

=============================
Whole sign-off run on run R7
=============================

R7 is the RTL of 2b7a6e3, which takes model rules 10 to 12 into the aligner
after two trace runs deadlocked, with the flow of a73e3e4, whose ECO repairs
setup before hold. The run was made from a clone of c199b3b, whose tree
equals a73e3e4, with the database, GDS and synthesized netlist of R7 copied
in, as ``signoff run signoff/fairmont_sar.toml -j 6 --record`` on six pinned
CPUs. It ended in SIGNOFF PASS after 90 minutes, and wrote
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
electrical, sdc, constrained, exceptions       pass
goals                                          pass
frozen, antenna, rebuilt, levels, faults       n/a
record                                         n/a (written, not compared)
=============================================  ========================================

The lines of report.json that carry the targets, shortened, are these::

    slack       setup/func/SS:  0.019772 ns, cout_ready to u_egress.u_skid_gate.u_icg/ENA
    slack       setup/func/FF:  0.16671 ns, deskew SRAM 1 rd_out[228] to u_rebuild low_part[228]
    slack       hold/func/FF:   0.015284 ns, g_rx[0].u_rx_plane.even_beat[62] to deskew SRAM 0 wd_in[62]
    slack       hold/shift/FF:  0.015284 ns, the same path
    clocks      slew/func/TT:   35.577 ps (at most 60); 0 of 20316 pins over
    clocks      port_skew/func/SS/clk_core: 0.015559 ns (at most 0.04545)
    electrical  slew/func/SS:   0 pins over; worst 0.3016 ns (at most 0.32)
    ir          drop/VDD:       2.1836 % (at most 3), 15.3 mV
    ir          drop/VSS:       2.4724 % (at most 3), 17.3 mV
    power       total:          173.2 mW on test=workload, mode func, corner TT
    coverage    branches:       99.219 %, not rtl/sar_align.sv:252 (cond_then), :272 (cond_else)
    mutants     all:            29 of 30 caught; survivor 28, has_head[2] stuck at 1 in the oldest-head search
    goals       bench_egress_latency_cycles: 9 (at most 11)

The figures against the whole run on R6 are listed below.

==========================  ==========  ==========
Figure                      R6          R7
==========================  ==========  ==========
Setup slack, SS             +30.1 ps    +19.8 ps
Hold slack, FF              +14.3 ps    +15.3 ps
Clock slew, TT              40.4 ps     35.6 ps
Worst IR drop               2.41%       2.47%
Power, TT                   173.4 mW    173.2 mW
Synthesized cells           68,109      68,250
Branch coverage             99.6%       99.2%
Mutants caught              30 of 30    29 of 30
==========================  ==========  ==========

The two uncovered branches and the surviving mutant lie in the new
resynchronisation logic, which the twelve bench runs did not reach. The
``resync`` run then took the two resynchronisation traces
(``case_resync_one_plane`` and ``case_far_heads_after_skip``) as its last
steps, with one more restart in which plane 2 is live but silent and the new
sequence lies 512 groups from its last cell. Sign-off's function checks on
that bench (``--only lock,design,bench,mutants,coverage``) passed with 100%
of lines and branches and 29 of 30 mutants caught. Mutant 28 still survives,
so no run yet shows the case it needs, and a test for it is open. The whole
run was not repeated for this bench change, which touches no layout figure.

Power and IR drop rest on the SRAMs' stated figures and typical-only views,
and are estimates. The DRC deck ran on a sample of the die's windows, which
sign-off draws.
