..
   ----------------------------------------------------------------------------
   fairmont_sar_layout.rst : runs from placement to GDS and sign-off
   ----------------------------------------------------------------------------

=====================================
Fairmont-SAR layout runs to sign-off
=====================================

1. Runs
=======

The runs of the layout are listed in the one run table of ``runs.rst``. The
latency of each, the mean and latest clk_core register arrival at the slow
corner, is given below in ps.

===  =========
Run  Latency
===  =========
C1   -- / 725
C2   -- / 350
R1   281 / 305
R2   308 / 339
R3   301 / 323
R4   307 / 324
R5   303 / 318
R6   303 / 320
R7   309 / 322
R8   315 / 330
R9   311 / 343
R10  --
R11  297 / 322
R12  297 / 322
R13  336 / 378
R14  305 / 332
===  =========

R4 used 28.2% of the tracks, its fullest gcell stood at 114% of the router's
adjusted capacity with free tracks left, and 0.3% of the die stood above
that capacity: along the west side of the reassembly block, below its
middle, and in the pin channels of deskew SRAMs 1 to 3
(``fairmont_sar_congestion.png``).

2. Records
==========

2.1 C1 and C2, insertion delay
------------------------------

The stock tree reached 725 ps at the slow corner. The synthesised clock mux
sat at the west edge beside clk_scan, so clk_core crossed half the strip
before the tree began, on inverters worth 200 ps. Moving the mux beside the
clk_core pin gave 463 ps, and pricing clock wires as M5 gave 350 ps (late,
derates included), still without margin. SLVT buffers from x6 up for the
tree brought the latest register to 329 ps late and 313 ps midway, for 1.1%
of the cells.

2.2 R1, port paths at global route
----------------------------------

The tree met timing on estimates, but the first global route missed by
164 ps on the ptx3 and ptx4 outputs (40.6 ps after repair, 51 ends). The
placer had pulled every transmit plane towards the segmenter, and left the
port registers of plane 4 at x = 185 um against pins at x = 480 um. The
port registers of each plane now go in a fenced band of rows beside their
pins, and the next global route met with 14 ps to spare.

2.3 R2, first sign-off of timing
--------------------------------

Functional timing passed but for two cin ends at -4.8 ps. Shift mode missed
hold at 1,201 ends by up to 254 ps. clk_scan reached the moved clk_core mux
over 260 um on weak repair buffers (196 ps at the fast corner) but the
clk_reg mux at once, so the two domains ran 280 ps apart, and the longer
clock path widened the derated skew at every port register. A strong
buffer line now carries clk_scan to the clk_core mux, thirteen delay
buffers ahead of the clk_reg mux's scan inputs bring that domain level
(8 ps at the slow corner), and the registers behind input ports get 15 ps
more hold uncertainty in the flow.

2.4 R3, whole sign-off
----------------------

The whole sign-off took 80 minutes on six cores. It failed on the lines
below, which are excerpts of its report.

.. code-block:: text

   FAIL structure  unread_input: reg_addr[0], reg_addr[1]
   FAIL slack      hold/shift/FF: -81.2 ps, request_addr[15] to acc_addr[15];
                   48 of 43102 ends miss (also at SS and TT)
   FAIL slack      output_hold/shift/FF: -3.7 ps, reg_rdata[28] to scan_out[15]
   FAIL electrical slew/func/SS: 5 pins over 320 ps, worst 446.5 ps at
                   g_tx[1].u_tx_plane.link_data[85] SI behind hold32813
   FAIL sdc        input_delay/func, output_delay/func: no port budget for
                   scan_in and scan_out in mode func
   FAIL gatesim    every final-netlist run: scan_out not 0 in functional mode
   ERROR power, ir the workload fails on the final netlist for the same cause
   ERROR record    runs/signoff.csv has no row for fairmont_sar
   setup_slack_ns=0.038122 hold_slack_ns=-0.081166 router_violations=0
   cell_area_um2=14602 utilisation_pct=51.1 drc_stock_markers=83642

Placement, grid, LVS, DRC, routing, crossings, clocks, constrained,
exceptions and the bench passed. Sign-off put the func-mode clk_core mean at
299.5 ps at the slow corner, port skew at 21.9 ps against 45.5 ps, and the
worst clock-pin slew at the typical corner at 29.9 ps against 60 ps.

2.5 R4, fixes of R3
-------------------

The cross-domain misses are functional paths of the register bridge that
shift mode times because both domains run on clk_scan. The ECO now runs a
second round against the shift constraints as signed off, after the
functional one. Each round reads parasitics extracted from the database
before it, repairs hold and then slew, and routes the nets it changed. The
scan ports are gated by scan_mode at both ends of every chain, so that in
functional mode scan_out stays low and scan_in drives nothing that is
timed, and the functional constraints no longer need delays on them.
scan_mode gets a strong buffer at its pin.

The table below compares the two routed blocks, with the flow's own
extraction at both corners.

==================================  ==========  ==========
Figure                              R3          R4
==================================  ==========  ==========
Setup WNS, slow corner (ps)         +38.1       +46.1
Hold WNS, fast corner (ps)          met         +12.6
clk_core mean / latest, SS (ps)     301 / 323   307 / 324
clk_core spread, SS / FF (ps)       34 / 28     34 / 25
SRAM advance, SS (ps)               47 to 56    42 to 56
SRAM advance, FF (ps)               25 to 37    23 to 36
Hold buffers (% of cell area)       7.5         8.1
SLVT cells (%)                      1.5         1.2
==================================  ==========  ==========

Sign-off's slack, structure, gatesim, power and ir checks on R4 passed, with
setup at +53.3 ps, hold at +8.4 ps and 173 mW. Electrical still failed: the
scan_out ports met their gates with no buffer, and the inverted scan_mode
select ran 260 um from the west edge to the clk_core mux on one x1 inverter
(426 ps of slew).

2.6 R5, port and select buffers
-------------------------------

Every scan port now has a buffer beside its pin, and each select input of
the clk_core mux a strong buffer beside its driver. The ECO's hold padding
took setup at the slow corner from +15 ps at global route to +1.0 ps in the
flow's own extraction, on the header FIFO fill count of receive plane 1.
Hold buffers reached 8.5% of the cell area, 5.7% of it on scan chain hops
that shift mode times through the longer scan clock line.

The second whole sign-off took 90 minutes. Every check that had failed on
R3 passed, and four checks failed only on rows of the open-items list that
no longer match a failure. The remaining lines are below.

.. code-block:: text

   FAIL gatesim, power, ir   pending/*: nothing fails under the pending row
   FAIL slack    pending/hold/shift/*, pending/output_hold/shift/FF: nothing
                 fails under the pending row
   OPEN electrical  slew/func/SS: 4 pins over; worst load_slew29250/A 440.4 ps,
                    _095309_/A1 430.8 ps (at most 320 ps)
   OPEN record   runs/signoff.csv has no row for fairmont_sar
   setup_slack_ns=0.010062 hold_slack_ns=0.016139 power_mw=173.47
   ir_drop_pct=2.664 clock_skew_ns=0.084785 clock_slew_ps=58.259
   router_violations=0 drc_stock_markers=81332 cell_area_um2=14883

The slew misses lay on the inverted scan_mode select: one x1 inverter at the
west edge fed the clk_reg mux and, over 90 um, the SRAM enables along the
strip. clock_latency_ns (427 ps) and clock_skew_ns are shift-mode figures,
which include the scan clock line. In mode func sign-off put the clk_core
mean at 302 ps at the slow corner and port skew at 15 ps, and the worst
clock-pin slew at the typical corner at 58.3 ps against 60 ps.

2.7 R6, strong select inverter
------------------------------

That inverter now takes an x8 size in the clock-tree stage. Sign-off's
electrical and slack checks on R6 failed only on the stale rows, with setup
at +30.1 ps and hold at +14.3 ps. The flow puts the worst clock-pin slew at
the slow corner at 49.5 ps against 65.1 ps in R5.

The whole sign-off run on R6 then ended in SIGNOFF PASS, with the clock-pin
slew at the typical corner at 40.4 ps against 60 ps and the drop at 2.41%
(``signoff_r6.rst``). Its figures are recorded in ``signoff.csv``.

2.8 R7, aligner rules and setup repair in the ECO
-------------------------------------------------

R7 carries the aligner change of 2b7a6e3 (timer on any live head, give-up on
far heads, oldest head at the timeout), whose reason is two protocol-trace
runs that deadlocked. With the flow of R6 the routed block missed setup by
10.2 ps on the read path from deskew SRAM 1 to the rebuild::

    Startpoint: g_rx[1].u_rx_plane.u_sram.u_ram
    Endpoint:   u_rebuild.g_half[1].g_bank[1].low_part[484]$_DFF_P_
    rd_out[228]  239.80 ps clock to output, 410.96 ps of wire to _088746_/B
    slack       -10.18 (VIOLATED)

The path is the one the plan names as the first risk, and small moves of the
placement shift it by tens of picoseconds (R5 +1.0, R6 +26.6). The ECO's
func round now repairs setup on the extracted wires with a 5 ps margin
before the hold repair. One resize met it. The figures of the flow's final
report are listed below.

=================================  ==============  ==============
Figure                             R7 before ECO   R7
=================================  ==============  ==============
Setup WNS, slow corner             -10.2 ps        +3.5 ps
Setup TNS, slow corner             -43.2 ps        0
Hold WNS, fast corner              +11.8 ps        +11.7 ps
Hold buffers (own count)           7.95%           7.95%
Router markers after the ECO       0               0
=================================  ==============  ==============

The 3.5 ps left at the flow's extraction is thin. Sign-off's extraction gave
3.5 ps more than the flow's on R6.


2.9 R8, read bus, clock schedule by need and scan order
-------------------------------------------------------

R8 is the RTL of R7 with the flow of bf55162. It takes on three causes read
on R7.

**Read paths.** ``flow/read_paths.tcl`` lists the twenty worst read paths of
each deskew SRAM at SS on the routed block, with the parasitics that the
ECO's first round extracts before any edit. In R7 the worst path, from deskew
SRAM 1, had one net of 257 um straight from ``rd_out[228]``, 207 um of it on
M2, and 432 ps of wire. Deskew SRAMs 3 and 4 also ran 74 and 116 um on M2.
Each deskew read pin now drives a BUFx6f in its pin channel, and the nets
behind these repeaters route on M4 to M7. The worst path of each SRAM is
listed below (slack in ps, wire in um, first gate and register at x,y).

======  =======  =======  ==========================  =======  =======  ==========================
SRAM    R7       R7 wire  R7 longest net by layer     R8       R8 wire  R8 longest net by layer
======  =======  =======  ==========================  =======  =======  ==========================
0       +106.9   427      M6 93, M5 23, M4 25         +59.4    443      M7 12, M6 63, M5 15, M4 48
1       -9.5     356      M4 24, M3 24, M2 207        +43.0    431      M7 21, M6 51, M5 26, M4 57
2       +282.5   215      M5 38, M4 82, M3 37, M2 42  +191.1   261      M7 5, M6 9, M5 30, M4 47
3       +107.9   278      M5 32, M4 27, M3 85, M2 74  +117.9   327      M7 54, M6 73, M5 58, M4 17
4       +117.2   305      M4 4, M3 8, M2 116          +81.6    332      M7 40, M6 70, M5 37, M4 46
======  =======  =======  ==========================  =======  =======  ==========================

Every read path now meets setup at SS with at least 43.0 ps at the flow's
extraction before the ECO, against the aim of 25 ps, and the ECO's setup
repair found nothing to do. SRAMs 0 and 4 lost slack to the repeater's own
delay and to the longer wire around the channel, and keep over 59 ps. The
worst paths of SRAMs 0 and 1 end in the fourth rebuild quarter at x = 351
to 366 um, about 280 um east of their pins, as the plan expects. The
picture ``fairmont_sar_read_paths.png`` shows each SRAM's worst path on the
routed block. The alignment loop in the same form, at SS before the ECO:

============================  =======  =======  =========  =========
Path                          R7       R8       Repeaters  Wire ps
============================  =======  =======  =========  =========
Compare, into the aligner     +49.6    +44.9    9          24.8
Pointer advance, to a plane   +159.7   +172.6   7          63.8
============================  =======  =======  =========  =========

**Clock schedule.** All thirteen SRAMs ran 50 ps early in R7. Measured on
R7's final database, the reassembly SRAMs kept 422 to 483 ps on their reads
and 15 to 48 ps of input hold at FF without their offset, so no path needs
it, and they now sit at the mean register arrival. The deskew SRAMs keep
50 ps, because hold into their write data inputs at FF falls to -7 to -10 ps
without it, and SRAM 1's read path to -12.8 ps. The schedule
(``fairmont_sar_skew_schedule.rst``) lists each pin with the paths that need
its offset.

**Scan chain hold.** Before the hold repair of R7's tree, 2,172 shift hops
met hold at FF with under the 10 ps margin, and 89 of them failed. Every one
joined flops on different clock leaves, and no hop between flops on one leaf
was under the margin. The chains are now ordered again once the tree stands,
through their clock leaves from the latest to the earliest: the hops across
leaves fell from 9,462 to 761 and the chain wire rose from 34.6 to 69.4 mm.
In shift mode the clk_reg registers came 97.5 ps (SS) and 85.1 ps (FF) ahead
of the clk_core registers on the routed wires, against 2 ps on the
placement's estimate, which broke hold at the west ports, at ``scan_out[15]``
and on the bridge's crossings (R7's shift round added 3,715 buffers for about
90 ends). The ECO's shift round now adds delay buffers ahead of the clk_reg
mux on the extracted wires; in R8, 14 of them left 1.8 ps (SS) and 25.0 ps
(FF). Hold repair may now use the HB delay cells, and the ECO keeps to the
layout's barred cells otherwise.

================================  ==============  ==============
Hold buffers at FF by cause       R7              R8
================================  ==============  ==============
SRAM inputs                       8               334
Scan chains                       10,271          1,295
Ports                             4,181           809
Other                             1,789           2,957
Total, share of cell area         16,249, 7.95%   5,395, 2.77%
================================  ==============  ==============

The reassembly SRAM inputs took 334 buffers without their advance, 0.14% of
the cell area. The count by cause is ``scripts/hold_buffers.py``'s, which now
counts the strings that start at an input port as ports.

**Result.** The flow's final report gave +39.2 ps of setup and +10.7 ps of
hold. Sign-off's timing and electrical groups (``signoff run --only
slack,electrical``) passed every slack item (setup +43.8 ps, hold +13.5 ps)
and failed one slew item in both modes at every corner::

    fail slew/func/SS: 1 pins over; worst _094456_/A1 0.3355 ns (at most 0.32)

The pin is the clk_core mux's scan select input, driven from one buffer
beside the scan_mode inverter about 260 um away. The select lines now get a
line of buffers every 60 um, as the scan clock line has (88e80f3). The own
checks passed: clock insertion 344.1 ps at SS (limit 350), skew 28.6 ps,
offsets within 7.5 ps of plan, SLVT 1.48%, utilisation 50.6%, reset X and
scan shift through all 16 chains.

A whole sign-off run on R8, in a snapshot of 88e80f3's parent with R8's
netlist, DEF and GDS copied in, passed 27 checks and failed two: the slew
item above, and ``record``, because R8's figures differ from R7's recorded
ones (setup 43.8 ps against 19.8 ps). DRC, LVS, antennas, routing, IR drop
(with power at 172.3 mW) and the clock checks passed on the layout with the
read-bus repeaters and layer ranges.

2.10 R9, the release run
------------------------

R9 is ``make signoff`` on a fresh clone of cac1d61 with an empty build
folder: the RTL with the aligner rule for doubtful planes (0a17fd8), the
flow of R8, the spaced select-line buffers, the ECO's close round and a
second read repeater halfway along long runs. Two earlier attempts on the
same RTL were stopped after their final reports:

* On 4af0788 the slew repairs of the ECO's func and shift rounds strung
  BUFx2 buffers on a read net from deskew SRAM 3 (296 ps and 122 ps of
  delay), and the final report read -118.1 ps of setup. The close round
  (34c4025) repairs slew first and setup and hold after it.
* On 6aaefb2 the close round met setup on its own estimates (+6.5 ps), but
  the final report still read -149.0 ps on the same path. On the routed
  block before the ECO, the read repeaters drove 270 to 290 um of M6 alone
  and the flow's extraction read up to 532 ps of slew at the rebuild (91
  pins over 320 ps), which no repair before the ECO had mended. Each run over
  120 um now gets a second repeater halfway to its loads (592 of 1,872
  repeaters in R9).

The read paths of R9 at SS before the ECO, in the form of section 2.9:

======  =======  =======  ==================================
SRAM    Slack    Wire ps  Longest net, um by layer
======  =======  =======  ==================================
0       +137.8   70.0     M7 81, M6 55, M5 10, M4 4
1       +175.5   74.3     M7 108, M6 49, M5 26, M4 25
2       +66.5    60.0     M7 67, M6 56, M5 9, M4 1
3       +45.4    80.7     M7 52, M6 68, M5 1
4       +48.3    156.1    M7 34, M6 75, M5 29, M4 26
======  =======  =======  ==================================

The alignment compare had +45.2 ps and the pointer advance +100.9 ps. The
flow's final report read +8.0 ps of setup and +16.8 ps of hold after the
ECO, which took deskew SRAM 2's read to +18.8 ps on the final extraction.

After the ECO the own checks counted 12,333 hold buffers, 5.62% of the cell
area (scan chains 2.84%, other 2.05%, ports 0.67%, SRAM inputs 0.06%),
against 2.77% in R8. Each of the ECO's first two rounds reported over 5,700
ends that met hold "too narrowly for coupling and variation" and padded
them (3,449 and 3,838 buffers), where R8's rounds added 886 and 911. The
clk_core tree had 55.5 ps of skew among the flops against 28.6 ps in R8,
and the clk_reg registers arrived at 192 ps at SS against 147 ps in R8,
already at the tree stage. The cause of both was not read in this session.

R9's whole sign-off (``signoff_r9.rst``) passed every check but one slew
item, 344.1 ps at one buffer input at SS against 320 ps, where the flow's
extraction read 251 ps. The project's own checks passed but for the clk_core
insertion, 358.2 ps late at SS against 350 ps. The read-back of the views
passed in both modes.

2.11 R10, a wider slew margin in the ECO's last round
-----------------------------------------------------

R10 is the flow of cf283a7 on R9's RTL: the close round repaired slew with
30% of each limit in hand, before its setup and hold repairs and again
after them. It found 343 slew violations and added 194 buffers, and its own
timing on the estimated wires of the new nets read +5.4 ps of setup. The
final extraction read -89.4 ps (TNS -4.7 ns): the rerouted nets behind the
new buffers came out slower than the estimate. The change was taken back
(25f5b71), and the slew item stays open.

2.12 R11, slew on the mode nets, a bounded tree and LVT clock gates
-------------------------------------------------------------------

R11 is the flow of 06e4470 on R9's RTL, run in the development build to the
final report, then sign-off's slack and electrical groups and the own
checks. It takes up the three causes read on R9's database:

* **Slew at load_slew22811/A.** The buffer sits on scan_mode's net, which
  both modes hold by case analysis. On R9's final database and the flow's
  own extraction, OpenROAD's timer (sign-off's) read 371.3 ps at that pin
  and the flow's timer 251.3 ps, and at its driver's input 210.7 ps
  against 95.7 ps. Of the 1,911 pins that both timers read over 180 ps,
  all but two agreed within 1% (one read 4.4% lower by OpenROAD's, and this
  pin); the 27 that only OpenROAD's timer read over 180 ps were buffers,
  scan port gates and select pins behind scan_mode, and one gate output.
  The net's resistance and capacitance were within 10% of sign-off's
  extraction (6.05 kOhm and 36.4 fF at sign-off, 5.95 kOhm and 39.9 fF in
  the flow). With scan_mode's case analysis taken off, the flow's timer
  read 371.7 ps, and one repair round mended the pin. The placement repair
  and every ECO round now repair slew and load with scan_mode and scan_en
  free and hold them again after (``flow/mode_ports.tcl``).
* **clk_core insertion.** Between the tree's estimate and R9's final
  extraction the 128 flops behind ``g_tx[2].u_tx_plane.u_data_gate`` came
  51 ps later (261 to 312 ps, mean early arrival at SS), the other gated
  groups 11 to 30 ps. The net from that gate's first buffer to its four
  leaf buffers, 24 um by estimate, was routed over 113 um: up M7 from
  y = 6 um to y = 22 um, along M6 and back. In x = 270 to 300 um,
  y = 5 to 22 um, the routed signal nets used 70% of the M6 track length
  (before the power straps' share) and 78% of M4's, nearly all with long
  nets, and global routing had reported the south edge over its adjusted
  capacity. The tree is now built with the layout tool's skew bound of
  30 ps, which keeps a reserve for routing, and with the RTL's clock gates
  swapped to their LVT twins (10.2 ps less at R9's latest register,
  measured on R9's database).
* **Hold padding.** The ECO's hold repair padded ends that met the margin;
  R11's func round reported no hold violation and still inserted 3,439
  buffers, the close round 340. A scratch func round on R11's routed block
  with the tool's option for missed ends only inserted none and rerouted
  28 nets. This went into the next run (65e5161), not into R11.

====================================  ==============  ==============
Figure                                R9              R11
====================================  ==============  ==============
clk_core at the tree, SS mean/last    292.2 / 309.6   284.0 / 297.3
Register spread at the tree, SS       34.2            23.1
clk_core final, SS mean/last          310.6 / 342.6   297.4 / 321.6
Register spread final, SS             55.4            41.7
Own check: insertion / skew           358.2 / 55.5    332.9 / 38.2
Setup, flow / sign-off                +8.0 / +19.0    +11.7 / +14.1
Hold, flow / sign-off                 +16.8 / +14.1   +9.9 / +14.3
Sign-off slew misses                  1               0
Hold buffers, share of area           5.62%           4.56%
Standard cells                        95,401          92,071
====================================  ==============  ==============

All own checks passed on R11 (clock tree, hold buffers 4.56% with scan
chains 2.00%, SLVT 1.28%, utilisation 51.1%, reset and scan shift).
Sign-off's electrical group failed only because nothing was left under the
two pending slew rows, which were then taken off.

Global routing still leaves many gcell edges over the router's adjusted
capacity, though none short of tracks: 6,401 edges in R11 and 6,882 in R9
(1,017 in R8), 3.1% of the die above 100% of what detailed routing can fill,
and an overflow of 12,916 tracks after the repairs at global route. They
lie along the south edge from x = 200 to 350 um and in a column at x = 300
to 350 um over the easternmost reassembly SRAM and its channel, where the
nets of cin_data and the read bus of deskew SRAMs 3 and 4 cross. Detailed routing ends clean, with detours
such as the clock net above. The cause of the rise from R8 to R9 was not
read.

2.13 R12, a release attempt
---------------------------

R12 is ``make signoff`` on a fresh clone of 3c404ba with an empty build
folder: R11's flow with the ECO's hold repair padding only the ends under
its margin, now 5 ps (65e5161). Up to the routed block it repeated R11
exactly. The ECO then inserted 1 hold buffer in its func round, 372 in its
shift round (181 ends missed hold there) and none in its close round,
against 3,439, 1,523 and 340 in R11. The flow's final report read +19.5 ps
of setup and +6.2 ps of hold, with 87,139 cells and hold buffers at 2.61%
of the cell area (scan chains 0.76%).

Sign-off's electrical group failed on one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 729 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]

The scan stitch puts a buffer at each scan port, but the placement repairs
had taken out those of scan_in[0], [1] and [15], as functional mode times no
path through them. In R9 a hold buffer from the ECO's padding stood in front
of each of the three, which hid this. The buffers are now dont_touch
(a3ffbe3). Sign-off was stopped once 23 of its groups had ended (22
passed, electrical failed), to free the machine for the next run, so
antenna, clocks, SDC, exceptions and the project groups gave no result and
no report was written. The steps after it ran: the view read-back, the read
paths, the own checks (all passed: clk_core insertion 332.9 ps at SS, skew
38.3 ps, hold buffers 2.61%, SLVT 1.36%) and all twenty trace runs.

A read of R12's shift-mode view SDC in OpenSTA found hold at the SE pins
of 32 plane 0 flops, fed from scan_en through one buffer, at -19.5 ps at FF
and -2.3 ps at SS. The view SDC leaves scan_en free with an input delay,
where sign-off's shift mode holds it at 1, and the read-back step reports
slack without judging it.

2.14 R13, scan port buffers kept, and a later tree
--------------------------------------------------

R13 is the flow of a3ffbe3, on a fresh clone with an empty build folder:
R12's flow with the scan port buffers held through the repairs. Every scan
port now has its buffer, and sign-off's electrical group passed. The tree,
however, came out 38 ps later than R12's at the tree stage, and later
still once routed:

====================================  ==============  ==============
Figure                                R12             R13
====================================  ==============  ==============
clk_core at the tree, SS mean/last    284.0 / 297.3   322.5 / 336.6
clk_core final, SS mean/last          297.4 / 321.6   335.6 / 378.4
Register spread final, SS             41.7            56.0
Setup / hold, final report            +19.5 / +6.2    +11.3 / +13.1
====================================  ==============  ==============

The large gated groups set the tree's latency. The egress gates hold 518
flops each over 160 x 96 um, 118 to 127 ps below the gate at SS, and the
tree reached the earliest of them at 139.9 ps in R12 and at 171.5 ps in
R13, through one more buffer level. The builder warned that its reserve for
routing (47 ps) took up the whole skew bound of 30 ps. Six runs of the tree
stage alone on R13's placement, with the same inputs, gave:

=====  ==============================================  ===========  ======
Trial  Tree settings beyond the flow's                 Mean / last  Spread
=====  ==============================================  ===========  ======
T0     skew bound 30 ps (R13)                          322.6/336.8  25.9
T1     no skew bound (as R9)                           288.5/312.0  34.3
T2     skew bound 56 ps                                295.3/313.9  27.2
T3     bound 30 ps, clock gates may be copied          322.6/336.8  25.9
T4     bound 56 ps, clusters of 30 sinks within 60 um  288.3/306.6  30.6
T5     bound 56 ps, clusters of 40 sinks within 80 um  290.3/314.9  40.0
=====  ==============================================  ===========  ======

T0 repeated R13's tree with four threads instead of eight. The builder made
no copy of a gate in T3. T4 went into the next run (c3e7e53, 8535977).

R13's sign-off was stopped after 21 groups to free the machine for R14;
all passed but slack, which failed on one hold item:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 629 s
           fail hold/shift/FF: -0.002693 ns (at least 0),
           u_reg_bridge.request_wdata[1]$_DFF_P_/QN to u_reg_bridge.acc_wdata[1]$_DFF_P_/D;
           1 of 43314 endpoints miss, by 0.002693 ns in all

In mode shift the clk_reg registers reach clk_scan through fourteen delay
buffers and their own mux, the clk_core registers through the scan clock
line and the clk_core tree, 134 ps later at FF on this path. The flow's
timer read +3.6 ps on the same path on R13's final extraction (launch clock
218.4 ps against sign-off's 215.6 ps, data 135.6 ps against 132.7 ps, with
two HB4 delay cells), and the ECO's shift round had aimed at 5 ps. The own
checks and the trace runs did not run on R13.

2.15 R14, the release run
-------------------------

R14 is a fresh clone of 8535977 with an empty build folder: R13's flow
with the tree of trial T4 (skew bound 56 ps, leaf clusters of up to 30
sinks within 60 um). ``make final`` built it from synthesis to GDS, and
``make signoff`` went on from it. Up to the tree stage it repeated R13, and
the tree stage gave T4's figures exactly.

====================================  ==============  ==============  ==============
Figure                                R9              R12             R14
====================================  ==============  ==============  ==============
clk_core at the tree, SS mean/last    292.2 / 309.6   284.0 / 297.3   288.3 / 306.6
clk_core final, SS mean/last          310.6 / 342.6   297.4 / 321.6   305.0 / 332.4
Own check: insertion / skew           358.2 / 55.5    332.9 / 38.3    344.5 / 39.6
Setup, flow / sign-off                +8.0 / +19.0    +19.5 / --      +28.6 / +38.9
Hold, flow / sign-off                 +16.8 / +14.1   +6.2 / --       +11.2 / +2.8
Hold buffers, share of area           5.62%           2.61%           2.83%
Placed cells                          95,401          87,139          87,599
====================================  ==============  ==============  ==============

The ECO inserted no hold buffer in mode func and 332 in mode shift, where
168 ends missed its margin, and its slew repair, with the mode ports free,
buffered 6 nets in the func round. The read paths at SS before the ECO, in the
form of section 2.9, had +158.9, +191.9, +78.1, +45.5 and +47.5 ps for
deskew SRAMs 0 to 4, the alignment compare +41.6 ps and the pointer advance
+91.3 ps.

Sign-off ended in SIGNOFF PASS (``signoff_r14.rst``), and the own checks,
the view read-back and the twenty trace runs passed. The worst hold of the
sign-off run, +2.8 ps in mode shift at FF, is on the class of path that
R13 missed (section 2.14). The read of the view SDC in mode shift that
found scan_en hold misses on R12 is repeated on R14 in the integration
notes.

2.16 R15, a larger hold margin for the ECO's shift round
--------------------------------------------------------

R15 reran the ECO and the final stage alone on a copy of R14's routed
block, with the shift round's hold margin at 14 ps instead of 5 ps, and ran
sign-off's slack and electrical groups on the result. The shift round
padded 182 ends with 366 buffers (R14: 168 ends, 332 buffers), and the
other rounds did as in R14.

===========================  ==========  ==========
Figure                       R14         R15
===========================  ==========  ==========
Setup, SS, sign-off          +38.9 ps    +38.9 ps
Hold, shift, FF, sign-off    +2.8 ps     +12.2 ps
Hold, func, FF, sign-off     +11.2 ps    +15.5 ps
Hold, final report (func)    +11.2 ps    +14.9 ps
Hold buffers, flow report    2.83%       2.85%
===========================  ==========  ==========

The margin went into the flow (ECO_SHIFT_HOLD_MARGIN). R15 has had no whole
sign-off run and no run from a clean checkout, and its own checks were not
run.

2.17 R16, release 1.2 and the time of a whole sign-off
------------------------------------------------------

A clean-checkout ``make signoff`` of 11d7d12, the flow with R15's margin,
ran on another machine of this kind and rebuilt R15's block, but sign-off's
timing audit of mode shift at SS had not finished after 180 minutes (the
time-out at ``patience = 3``). Clocks, sdc, constrained and exceptions
ended in ERROR, and the verdict was SIGNOFF FAIL. The audit of mode func
took 179 minutes there, against 73 in R14 here.

Sign-off audits the constraints of each mode in a session of its own at
SS, on one thread. It searches the timing graph from every input and to
every output, once with the path exceptions held back and once after
them. In a session of the project's own on R14's database, with the func
constraints, a search from an input took 1.0 to 1.9 s (cin_valid 1.3 s),
one from cout_ready, whose fan-out reaches the whole egress pipeline,
13.6 s, one from a pin held by case analysis (scan_mode) 15 s, and one to
an output about 10 ms. The audit's own file of results, read every 10 s
during a run of the sdc check alone on R14's block, grew at an even pace
through the ports in both modes, about every 50 s, and never stood still
for more than 101 s, so no single port took minutes. The block
has 1,427 timed inputs in func and 1,443 in shift, so each audit makes some
2,900 searches of about 1.3 s. Each search visits every timed endpoint of
the block (89,405), whatever the port's own fan-out, so its time follows
the size of the block and not the constraints, and no constraint of the
project was found that makes a port slow without need.

========================================  ==========  ==========
Audit at SS, minutes                      func        shift
========================================  ==========  ==========
R14, whole sign-off, this machine         73          65
R14's block, sdc check alone              73          76
Other machine, clean checkout of 11d7d12  179         over 180
R16, whole sign-off, this machine         83          77
========================================  ==========  ==========

The other machine ran the audit about 2.5 times slower. ``patience`` is
now 4.5, which gives every tool 270 minutes, and the sign-off configuration
gives the times it rests on. ``make signoff`` prints the wall time of each
step, and of the sign-off run and each of its check groups
(``scripts/check_times.py``).

R16 is ``make signoff`` on a fresh clone of cc4105e, the release commit of
1.2, with an empty build folder. The flow took 28 minutes from synthesis to
GDS and rebuilt R15's block to the same figures (setup +28.6 ps, hold
+14.9 ps at the flow's extraction, 87,633 cells). The sign-off run took 93
minutes and ended in SIGNOFF PASS (``signoff_r16.rst``): setup +38.9 ps,
hold +12.2 ps in mode shift at FF and +15.5 ps in mode func.

The disk of the machine filled up while R16's last steps ran, after the
sign-off run and the read-back of the views had passed. The read paths,
the project's own checks and the trace runs failed on it and were run again
from the same build folder once room was made, and then passed: clk_core
insertion 344.4 ps at SS (limit 350), skew 39.5 ps, SRAM offsets within
5.9 ps of plan, hold buffers 2.85%, SLVT 1.72%, no unknown control output
after reset, all 16 chains shifted, each self-test failed its bad case,
and all twenty trace runs passed. The steps of ``make signoff`` took 28
minutes to GDS, 93 for the sign-off run, 3 for the read-back, 1 for the
read paths, 6 for the own checks and 12 for the trace runs (whose
simulator build shared the machine with another run), about 2.5 hours in
all.
