..
   ----------------------------------------------------------------------------
   fairmont_sar_1200.rst : layout runs of the 1.2 GHz grade
   ----------------------------------------------------------------------------

=====================================
Layout runs of the 1.2 GHz grade
=====================================

The 1.2 GHz grade is revision 2's RTL laid out again from synthesis at a
clk_core period of 0.833 ns (``make GRADE=1200``, ``doc/spec.rst``, section
"Speed Grade 1.2 GHz"). Its runs are listed below with the figures of the
flow's own extraction. R19 to R22 ran in the development build. Setup is
at the slow corner and hold at the fast corner in mode func, in ps.

=====  ========  ====================================  =======  =======  =======  ========  ======
Run    Commit    Change                                Setup    Hold     Cells    SLVT      Result
=====  ========  ====================================  =======  =======  =======  ========  ======
R19    49fe4c8   first layout, pins by the pin placer  +37.7    +10.8    89,304   14.7%     pins moved
R20    f4aeb40   pins copied at the floorplan          +35.1    +8.0     85,847   14.1%     pins moved
R21    85ccbd7   copied pins made firm                 +17.6    +3.0     87,937   14.2%     insertion
R22    0f71084   clock gates in SLVT                   +20.3    +5.2     87,412   13.9%     shift hold
R24    625f3aa   port hold margin in the ECO's shift   -8.0     +14.6    87,746   13.9%     setup
R25    81d57e9   second close round in the ECO         +12.4    +14.6    87,746   13.9%     power
=====  ========  ====================================  =======  =======  =======  ========  ======

1. R19, first layout at 0.833 ns
================================

Synthesis of revision 2's RTL against the grade's constraints, with every
SLVT cell barred, gave 69,593 cells and 20,422 registers, against 69,348
from synthesis of the same RTL at 0.909 ns. Its own estimate, with wires
by fan-out alone, missed by 175 ps, led by the aligner's compare from
``g_rx[0].head_seq[9]`` to ``u_align.expected[8]``. The layout then offered
every SLVT cell to timing repair, which met the period at the first
placement with ideal clocks (worst endpoint +63.5 ps, in plane 1's header
FIFO) and made 14.9% of the placed cells SLVT.

The paths that the plan names as the grade's risks were read on that
placement with estimated wires and the planned SRAM advance of 50 ps as an
ideal clock latency (``make GRADE=1200 read-paths-place``). The worst of
each group is listed below. Every group met with room, so no fix beyond
the SLVT cells went into the next run, and the deskew SRAMs kept their
50 ps advance. The read issue into SRAM 0, the side that a larger advance
would cost, had 83.5 ps, and read-to-rebuild from the same SRAM 168.5 ps.

=======================================================  ==========  =========
Path group                                                  R19, ps   R21, ps
=======================================================  ==========  =========
Read-to-rebuild, deskew SRAMs 0 to 4, worst                   162.1      176.0
Read-to-rebuild, SRAM 0                                       168.5      195.5
Read issue into SRAM 0 (aligner to ``addr_in``)                83.5      130.4
Read issue into SRAM 1                                        116.5      173.3
Read issue into SRAMs 2 to 4, worst                           211.8      126.0
Alignment compare, into the aligner                            84.2       50.5
Pointer advance, from the aligner into the planes              97.9       89.5
Reassembly SRAM reads, worst                                  319.9      306.4
=======================================================  ==========  =========

After the tree the worst setup endpoint had +32.5 ps and hold at FF
+10.8 ps. Global routing ended at +23.6 ps, against -19.6 ps for release
1.2's block at 0.909 ns at the same stage, and the routed block after the
ECO rounds at +37.7 ps, with 14.7% of the cells SLVT and the latest
register at 325.9 ps at SS.

The comparison of its abstract with revision 2's then failed::

    Pins: 2846 old, 2846 new, 0 in one set only, 2253 differ in direction, use, layer or shapes.
    FAIL same boundary: the abstracts' outline or pins differ, see section 1

The pin placer had placed every pin afresh inside the regions of
``flow/pins.tcl``, so 2,253 pins sat elsewhere on their edges. The grade
must drop into release 1.2's place in the chip floorplan, so its pins were
then copied from release 1.2's placed DEF (``flow/pins_frozen.tcl``).

2. R20 and R21, release 1.2's pins
==================================

R20 copied the pins as the floorplan is made, but the comparison failed
again with 2,591 pins moved: the stock flow runs the pin placer at
placement whatever the floorplan did, and it moved every pin that was not
firm. R21 made the copies firm, and its placed DEF then had release 1.2's
pin section exactly (the same text, but for the FIXED status).
Sign-off's frozen check, run alone on that placed DEF against release
1.2's final DEF, passed its four items (ports, pins, pin order, outline).

The pins placed for the 1.1 GHz netlist cost the grade timing at global
routing (-13.8 ps), which the ECO's setup rounds recovered to +17.6 ps on
the routed block. The project's clock-tree check then failed, by 0.2 ps::

    last flop, averaged             324.8  u_reasm.u_bank1_q3.hold_data[117]$_DFF_P_/CLK
    insertion delay, late           350.2  u_reasm.u_bank1_q3.hold_data[117]$_DFF_P_/CLK
    FAIL clock tree: SS insertion 350.2, skew 50.4, offsets -2.0 to 52.4, worst miss -14.6; ...

The latest register is the read data hold of reassembly quarter 3, behind
``u_hold_gate``. Its clock passes five buffers of the trunk, the LVT clock
gate (21.6 ps late at SS on the flow's extraction) and two BUFx6f levels
below it (33.3 and 52.9 ps). Every other own check passed on R21: hold
buffers 2.25% of the cell area, SLVT 14.20% of 87,937 cells, the reset and
scan shift simulations, and the read-back of its views.

3. R22, clock gates in SLVT
===========================

The clock gates of the RTL are RVT cells, which the tree's set-up had
swapped to their LVT twins since R9. R22 takes the SLVT twins for the
grade (``CLOCK_GATE_VT = SL`` in ``flow/config_1200.mk``), 68 gates of the
same footprint, about 15% faster at SS. Release 1.2 keeps LVT gates. The
tree came out 18 ps earlier at its latest register and with less skew, and
the project's checks passed on the routed block.

=============================================  ==========  ==========
Figure (project's checks, own extraction)      R21         R22
=============================================  ==========  ==========
clk_core insertion at SS, latest register, ps  350.2       332.3
Skew among flops at SS, ps                     50.4        31.7
Worst SRAM offset against plan, ps             -14.6       -6.1
clk_core insertion at FF, ps                   230.0       219.2
Hold buffers, share of cell area               2.25%       2.48%
SLVT share of cells                            14.20%      13.91%
Setup at SS, flow's extraction, ps             +17.6       +20.3
Hold at FF, flow's extraction, ps              +3.0        +5.2
=============================================  ==========  ==========

The reset and scan shift simulations passed, and the abstract of R22's
views equals revision 2's in outline, pins and obstructions
(``make GRADE=1200 views-compare``).

Sign-off's slack, clocks and electrical groups, run alone on R22
(``--only slack,clocks,electrical``), passed but for one hold end in mode
shift at FF::

    fail hold/shift/FF: -0.000173 ns (at least 0), cin_data[211] to u_ingress.in_data[211]$_DFF_P_/D;
         1 of 43314 endpoints miss, by 0.000173 ns in all

The tester's input delay counts from the reference register that sign-off
chose for clk_scan, ``u_rebuild.g_half[1].g_bank[0].low_part[61]``, which
its clock reached at 276.1 ps, while the ingress register's clock arrived
at 322.8 ps behind ``u_in_gate``. The path already held one delay cell
(HB3xp67). The flow's shift round had left every end at 14.2 ps or more,
so its own reference register sat later than sign-off's. The tree's repair
already holds the registers behind the input ports to 15 ps more hold
uncertainty for this reason, but the ECO did not. The fix gives the grade's
ECO shift round the same margin on those registers
(``ECO_PORT_HOLD_MARGIN``), which is R24.

4. R24 and R25, port hold in the ECO
====================================

R24's shift round held 1,170 registers behind the input ports to 23 ps of
hold uncertainty, inserted 802 hold buffers and routed 1,385 nets again,
against 735 in R22. Its close round then found 25 setup ends at -45.7 ps,
most of them read-to-rebuild, and met them on estimated wires (+5.7 ps),
but once the changed nets were routed the flow read -8.0 ps::

    u_rebuild.g_half[0].high_part[172]$_DFF_P_/D   required 1061.57   arrival 1069.46   -7.89 (VIOLATED)

from deskew SRAM 2, with four more ends of the rebuild under zero. Hold at
FF rose to +14.6 ps in func. R25 adds a second close round, which reads the
parasitics of the routed result of the first and repairs setup and hold
again (``tools/grade.mk``).

The second close round read R24's routed result with its own extraction
and found no setup or hold end under its margins (5 ps). It resized three
cells for slew, and its incremental routing wired two nets again. The
final stage then read +12.4 ps of setup and +14.6 ps of hold, against
R24's -8.0 and +14.6 ps, with the same 87,746 cells. An independent
timing run in OpenSTA on the final netlist and parasitics with the slow
libraries alone read +20.4 ps at ``g_rx[4].rx_data[100]``, where the same
run on R24 had read -7.9 ps at ``high_part[172]``. What moved the read
paths of R24 by 20 ps between its close round's estimate and its final
extraction was not traced further.



5. Skew schedule, hold buffers and size
=======================================

The grade keeps the plan's schedule: the five deskew SRAMs 50 ps early at
SS (27 ps at FF) and the reassembly SRAMs at the mean register arrival.
``runs/fairmont_sar_1200_skew_schedule.rst`` lists, for every SRAM clock
pin, the worst path on each side of its offset as R25 built it. The deskew
SRAMs' part of it is summarised below (slack in ps as built, and in
parentheses with the built offset taken away).

=======  ==================  ==================  ===================
SRAM     Read-to-rebuild,    Read issue and      Input hold, FF
         SS                  writes, SS
=======  ==================  ==================  ===================
0        +113.2 (+64.2)      +110.9 (+159.9)     +24.5 (-6.5)
1        +133.8 (+79.8)      +129.1 (+183.1)     +25.0 (-13.1)
2        +109.8 (+55.9)      +98.9 (+152.9)      +29.0 (-6.2)
3        +21.1 (-30.2)       +116.2 (+167.4)     +20.1 (-12.9)
4        +37.7 (-17.5)       +133.7 (+188.9)     +24.1 (-11.9)
=======  ==================  ==================  ===================

Read-to-rebuild from SRAMs 3 and 4 and the input hold of every deskew SRAM
need the offset. The read issue on the other side keeps over 98 ps with it,
so SRAMs 3 and 4 could take up to about 45 ps more advance before the two
sides of their offset meet. No such change was made, since every path met.

The hold buffers by cause, from the project's hold buffer check at FF, are
listed below for R25 and for release 2.0 (run R18), each as a share of its
own cell area (14,423.3 and 14,441.2 um2).

==============  ===============  ===============
Cause           R25              Release 2.0
==============  ===============  ===============
SRAM inputs     82, 0.03%        281, 0.11%
scan chains     1,330, 0.65%     1,063, 0.50%
ports           1,127, 0.67%     1,791, 1.10%
other           2,121, 1.29%     1,865, 1.13%
total           4,660, 2.65%     5,000, 2.84%
==============  ===============  ===============

The grade's cell count is set against release 2.0's below, with the cells
of each final DEF sorted by their origin from their instance names. The
netlist row counts the cells that synthesis wrote and the layout kept,
with revision 2's 684 ECO cells for release 2.0.

====================================  ===========  ========  =======
Cells by origin                       Release 2.0  R25       Change
====================================  ===========  ========  =======
Synthesis netlist (and the ECO)       67,625       67,063    -562
Setup repair (rebuffer, remap, load)  9,852        10,069    +217
Hold buffers                          5,000        4,660     -340
Clock tree and SRAM clock chains      1,758        1,870     +112
Port buffers                          2,805        2,804     -1
Read bus repeaters                    1,280        1,280     0
Total                                 88,320       87,746    -574
====================================  ===========  ========  =======

The grade comes out 574 cells smaller than release 2.0. Synthesis at
0.833 ns wrote 245 more cells than at 0.909 ns (69,593 against 69,348),
and the layout kept 562 fewer of the netlist's cells, since its repair
rebuilt more cones (``remap``) and met the period largely by swapping cells
to SLVT, which adds no cell. Setup repair added 217 buffers more and the
tree 112 cells more, and hold repair 340 buffers fewer, most of them at
ports and SRAM inputs. The cell ceiling of 100,000 holds with room at
either grade (GR-5).

Of the cells that the platform bars as weak (``*xp*``), the grade's final
netlist keeps 7,578 INVxp33 and about 1,000 others (NOR2xp67, INVxp67,
NAND2xp67), which the placement's repair put in and the later stages did
not take out. Release 1.2's final netlist has none but the delay cells that
hold repair may use. No limit applies to them, and sign-off's slew and
capacitance checks passed on the grade.

6. Sign-off of R25
==================

Sign-off ran on R25 in the development build with ``--record`` (84
minutes, six jobs on CPUs 0 to 7, nothing else of its size beside it) and
ended in FAIL on power and IR drop alone::

    FAIL  power        3 of 4 items passed, 895 s
            fail period/clk_core: the workload test=workload runs clk_core at 0.909 ns, and the mode
            func signs it off at 0.833 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 895 s
    SIGNOFF FAIL fairmont_sar_1200 (not signed off): 27 passed; failed: power, ir; not applicable:
            antenna, rebuilt, levels, faults, record

The testbench runs clk_core at 0.909 ns unless its ``+period_ns`` says
otherwise, and the configuration named no period for the workload.
90964f6 gives it 0.833 ns (``[power]`` in the grade's sign-off
configuration), and a run of those two checks alone then passed::

    PASS  power        4 of 4 items passed, 438 s
    PASS  ir           2 of 2 items passed, 695 s
    ir    drop/VDD:    1.9264 % (at most 3), 13.5 mV
    ir    drop/VSS:    2.1563 % (at most 3), 15.1 mV
    power total:       192.3 mW (174.9 mW for release 1.2 at 0.909 ns)

The lines of the whole run that carry the targets, shortened, are these::

    slack       setup/func/SS:  0.024984 ns
    slack       hold/func/FF:   0.012441 ns
    slack       hold/shift/FF:  0.012441 ns
    clocks      port_skew/func/SS/clk_core: 0.01991 ns (at most 0.04165)
    clocks      slew/func/TT:   33.289 ps (at most 60)
    electrical  slew/func/SS:   0 pins over; worst load_slew27620/A 0.3008 ns (at most 0.32)
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    goals       bench_egress_latency_cycles: 9 (at most 11)

Equivalence of the grade's netlist with revision 2's RTL was proved in
full, where revision 2's ECO netlist leaves two registers of plane 0's
receive CRC undecided (its row in ``signoff/pending``). The grade's
synthesis builds that cone afresh from the same RTL, and the check decided
it. The project's own checks, the read-back of the views and their
comparison with revision 2's passed on R25, as listed in section 3 and
``runs/fairmont_sar_1200_hold_buffers.rst``.

R25 itself was not signed off: no single run of it ended in SIGNOFF
PASS. The release run R27, ``make signoff`` on a fresh clone of 0ef2386,
whose build files are 90964f6's, rebuilt R25's database to the byte, and
its sign-off of the grade ended in SIGNOFF PASS with the same setup, hold
and IR figures and 192.3 mW of power, in one run with every check
(``signoff_r27.rst``, section 3).

