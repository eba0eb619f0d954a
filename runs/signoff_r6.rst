..
   ----------------------------------------------------------------------------
   signoff_r6.rst : whole sign-off run on R6, excerpt
   ----------------------------------------------------------------------------

=============================
Whole sign-off run on run R6
=============================

The run was made on the routed block R6 (RTL of 2b34728, flow of cb993f6),
from a clone of ab11ee5 with the database, GDS and synthesized netlist of R6
copied in, the pending list empty and a repeated [[allow]] entry taken out of
the configuration, as ``signoff run signoff/fairmont_sar.toml -j 6 --record``
on six pinned CPUs. The coverage exclusion of c7b9480 was not yet in it, so
coverage counted 99.6% of branches there. It ended in SIGNOFF PASS after 88 minutes, with no pending
row. The run wrote ``runs/signoff.csv`` (28 figures), which later runs are
compared with.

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

    slack       setup/func/SS:  0.030142 ns, g_rx[1].u_rx_plane.head_seq[0] to u_align.pop[2]
    slack       hold/func/FF:   0.014344 ns, g_tx[3].u_tx_plane.link_hdr[4] to link_data[67]/SI
    slack       hold/shift/FF:  0.014344 ns, the same scan path
    slack       setup/func/FF:  0.26407 ns, deskew SRAM 1 rd_out[185] to u_rebuild low_part[185]
    clocks      slew/func/TT:   40.414 ps (at most 60); 0 of 20316 pins over
    clocks      port_skew/func/SS/clk_core: 0.017726 ns (at most 0.04545)
    electrical  slew/func/SS:   0 pins over; worst 0.2846 ns (at most 0.32)
    ir          drop/VDD:       2.3247 % (at most 3), 16.3 mV
    ir          drop/VSS:       2.4124 % (at most 3), 16.9 mV
    power       total:          173.4 mW on test=workload, mode func, corner TT
    drc         deck:           ran 258 rules; 13 rules that stock blocks break are not judged
    goals       bench_egress_latency_cycles: 9 (at most 11)

The figures against the last whole run before it (R5) are listed below.

==========================  ==========  ==========
Figure                      R5          R6
==========================  ==========  ==========
Setup slack, SS             +10.1 ps    +30.1 ps
Hold slack, FF              +16.1 ps    +14.3 ps
Clock slew, TT              58.3 ps     40.4 ps
Worst IR drop               2.66%       2.41%
Power, TT                   173.5 mW    173.4 mW
Slew pins over              4           0
==========================  ==========  ==========

Power and IR drop rest on the SRAMs' stated figures and typical-only views,
and are estimates. The DRC deck ran on 149 of the die's 742 windows, which
sign-off draws. The drop was read with the 24 M9 pin shapes of each rail as
ideal supplies. The 13 DRC rules that sign-off leaves unjudged held 78,818
markers, which were not read one by one.
