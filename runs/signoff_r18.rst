..
   ----------------------------------------------------------------------------
   signoff_r18.rst : release run R18 of both blocks, excerpt
   ----------------------------------------------------------------------------

=====================================
Release run R18 of both blocks
=====================================

R18 is the run of release 2.0, ``make signoff LAYOUT_RUN=R18`` on a fresh
clone of d37503b with an empty build folder. Before it, every scratch build
on the machine was deleted, and the run printed this line at its start::

    signoff: 118G free on the disk of /var/cache/fairmont/release/r18_build at the start

The run built the frozen block from synthesis to GDS, wrote its views, ran
both sign-offs side by side (the frozen block's on CPUs 8 to 13 and revision
2's on CPUs 0 to 5, four jobs each, with ``--record``), and made revision
2's ECO while the frozen block's sign-off ran. It then wrote revision 2's
views, read both sets back, compared them, and ran the read paths, the
project's own checks and the trace runs on both blocks.

The final database, DEF and netlist of the frozen block are byte for byte
those of R16 and R17 (database SHA-256 8567848c0e4774c2, DEF
60fc87fb6640a1cd), and the ECO's database, DEF and netlist those of R17
(database 4718ed25e05d2d17, DEF 573e7e9599242d94). Each GDS carries the
time of its writing in its header, so its digest differs from run to run.
``runs/signoff.csv`` came out equal to R17's record.

1. Time of each step
====================

The time of each step, read from the lines that ``make signoff`` prints and
from the stamps of the build folder, is listed below.

==================================  =======  ==================================
Step                                Minutes  Contents
==================================  =======  ==================================
final                               27       synthesis to GDS of the frozen
                                             block, 14:44 to 15:11
views                               0        views of the frozen block
signoff-layouts                     98       revision 2's synthesis and ECO
                                             (6 min), both sign-offs (94 and
                                             92 min)
views-rev2                          0        views of revision 2
views-readback                      4
views-readback-rev2                 3
views-compare                       0
read-paths                          0
signoff-scripts                     5
signoff-scripts-rev2                3
traces                              12
traces-rev2                         14
Whole run                           171      14:44 to 17:35
==================================  =======  ==================================

The wall time of each check group, as ``scripts/check_times.py`` read it
from each report.json, is listed below. The checks of a group share tool
sessions and run side by side, so a group takes as long as its slowest
check.

==========  ====================  =======  ====================  =======
Group       Frozen, slowest       Minutes  Revision 2, slowest   Minutes
==========  ====================  =======  ====================  =======
function    mutants               72.7     mutants               86.1
logic       rtl                   31.8     rtl                   38.2
timing      sdc                   94.1     sdc                   92.1
layout      ir                    39.3     routing               44.8
decks       drc                   71.1     drc                   84.6
other       design                1.0      design                3.1
==========  ====================  =======  ====================  =======

2. Sign-off of the frozen block
===============================

The sign-off run took 94 minutes and ended as R16's and R17's did::

    SIGNOFF PASS fairmont_sar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines of report.json that carry the targets, shortened, are these::

    slack       setup/func/SS:  0.038925 ns, g_rx[2] rx_data[20] to g_rx[2] fill[4]
    slack       hold/func/FF:   0.015507 ns, g_rx[2] odd_beat[61] to g_rx[2] even_beat[44]/SI
    slack       hold/shift/FF:  0.012209 ns, u_reg_bridge request_wdata[27] to acc_wdata[27]
    clocks      slew/func/TT:   33.214 ps (at most 60); 0 of 20422 pins over
    clocks      port_skew/func/SS/clk_core: 0.027513 ns (at most 0.04545)
    electrical  slew/func/SS:   0 pins over; worst remap17550/B 0.2803 ns (at most 0.32)
    ir          drop/VDD:       1.9489 % (at most 3), 13.6 mV
    ir          drop/VSS:       1.9587 % (at most 3), 13.7 mV
    power       total:          174.9 mW on test=workload, mode func, corner TT
    coverage    lines:          100 %, 772 of 772
    mutants     all 30 of 30 caught
    goals       bench_egress_latency_cycles: 9 (at most 11)

3. Sign-off of revision 2
=========================

The sign-off run took 92 minutes and ended in SIGNOFF OPEN, with the
equivalence check open on its row of ``signoff/pending`` and every other
check passed or not applicable::

    OPEN  equiv        5 of 6 items passed, 2216 s
            error registers: 2 of 20422 registers' next states are undecided:
            g_rx[0].u_rx_plane.check_error, g_rx[0].u_rx_plane.entry[1][1] [open: tool: ...]
    PASS  frozen       6 of 6 items passed, 305 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF OPEN fairmont_sar_rev2 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The lines of report.json that carry the targets and the ECO's goals,
shortened, are these::

    slack       setup/func/SS:  0.031976 ns, u_regs counter_hit[10] to g_counter[10].value[31]
    slack       hold/func/FF:   0.015507 ns, g_rx[2] odd_beat[61] to g_rx[2] even_beat[44]/SI
    slack       hold/shift/FF:  0.012127 ns, u_reg_bridge request_wdata[27] to acc_wdata[27]
    clocks      slew/func/TT:   33.214 ps (at most 60); 0 of 20422 pins over
    clocks      port_skew/func/SS/clk_core: 0.027492 ns (at most 0.04545)
    electrical  slew/func/SS:   0 pins over; worst rev2_54/A 0.2811 ns (at most 0.32)
    ir          drop/VSS:       1.9587 % (at most 3), 13.7 mV
    power       total:          174.9 mW on test=workload, mode func, corner TT
    coverage    lines:          100 %, 774 of 774
    mutants     all 30 of 30 caught
    frozen      ports, pins, pin_order, outline, clock_tree, placement: 0 changes
    goals       cells_added 687 (at most 750), cells_removed 0, cells_moved 0,
                cells_resized 0, nets_rerouted 1690 (at most 1800)

The figures of both blocks are those of R17 (``fairmont_sar_rev2.rst``,
section 4).
