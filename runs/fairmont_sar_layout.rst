..
   ----------------------------------------------------------------------------
   fairmont_sar_layout.rst : runs from placement to GDS and sign-off
   ----------------------------------------------------------------------------

=====================================
Fairmont-SAR layout runs to sign-off
=====================================

1. Run table
============

Each row is one run of the flow from the scan-stitched placement on. Setup is
at the slow corner and hold at the fast corner, in ps, from the stage named.
Latency is the mean and the latest clk_core register arrival at the slow
corner, midway between early and late, and DRC counts the router's markers
after detailed routing.

===  =============  =============  =========  ========  =========  ===  ========
Run  Stage reached  Timing from    Setup WNS  Hold WNS  Latency    DRC  Area um2
===  =============  =============  =========  ========  =========  ===  ========
C1   clock tree     tree estimate  --         --        -- / 725   --   --
C2   clock tree     tree estimate  --         --        -- / 350   --   --
R1   global route   global route   -40.6      met       281 / 305  --   33,355
R2   GDS            extraction     met        -8.0      308 / 339  0    14,338
R3   GDS, sign-off  extraction     +38.1      met       301 / 323  0    14,602
R4   GDS            extraction     +46.1      +12.6     307 / 324  0    14,734
R5   GDS, sign-off  extraction     +1.0       +10.9     303 / 318  0    14,883
R6   GDS, sign-off  extraction     +26.6      +12.0     303 / 320  0    14,698
R7   GDS, sign-off  extraction     +3.5       +11.7     309 / 322  0    14,805
===  =============  =============  =========  ========  =========  ===  ========

C1 and C2 give the latest register's late arrival, derates included, and R1
the tree's own figures. Area up to R1 is the placer's design area with the
SRAMs, and from R2 on the standard-cell area alone. R3's setup figure is
sign-off's. No global route overflowed. R4 used 28.2% of the tracks, its
fullest gcell stood at 114% of the router's adjusted capacity with free tracks
left, and 0.3% of the die stood above that capacity: along the west side of
the reassembly block, below its middle, and in the pin channels of deskew
SRAMs 1 to 3 (``fairmont_sar_congestion.png``).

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

