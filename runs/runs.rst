..
   ----------------------------------------------------------------------------
   runs.rst : table and records of the layout runs
   ----------------------------------------------------------------------------

======================
Fairmont-SAR run log
======================

1. Run table
============

Each row is one run of the flow on the full design, placement runs (P) and
layout runs (C for the clock tree alone, R to the routed block). Setup is at
the slow corner and hold at the fast corner, in ps, from the stage reached:
ideal clocks at placement, the tree's estimate at C, global route for R1, and
the flow's own extraction on the routed block from R2 on. Overflow is the
share of the die above the router's capacity at global route, DRC the
router's markers after detailed routing, and area the placer's design area
with the SRAMs up to R1 and the standard-cell area from R2 on. A dash means
that the figure was not taken. ``fairmont_sar_layout.rst`` holds the records
of the layout runs, and the sign-off records are ``signoff_r*.rst``.

=====  ========  ===============  ========  =========  ========  ========  =====  ==========
Run    Commit    Stage reached    WNS       TNS        Hold WNS  Overflow  DRC    Area um2
=====  ========  ===============  ========  =========  ========  ========  =====  ==========
P1     e8f49e7   placement        -117.5    -30,289    -10.6     0.2%      --     --
P2     e8f49e7   placement        -76.7     -1,714     -10.5     --        --     32,382
P3     0d87f87   placement        +45.6     0          met       --        --     32,224
C1     --        clock tree       --        --         --        --        --     --
C2     --        clock tree       --        --         --        --        --     --
R1     --        global route     -40.6     --         met       0         --     33,355
R2     fcef5cf   GDS              met       0          -8.0      0         0      14,338
R3     2b34728   GDS, sign-off    +38.1     0          met       0         0      14,602
R4     --        GDS              +46.1     0          +12.6     0         0      14,734
R5     --        GDS, sign-off    +1.0      0          +10.9     0         0      14,883
R6     cb993f6   GDS, sign-off    +26.6     0          +12.0     0         0      14,698
R7     a73e3e4   GDS, sign-off    +3.5      0          +11.7     0         0      14,805
R8     bf55162   GDS, slack       +39.2     0          +10.7     0         0      14,237
R9     cac1d61   GDS, sign-off    +8.0      0          +16.8     0         0      14,773
R10    cf283a7   GDS              -89.4     -4,733     +1.2      0         0      14,786
R11    06e4470   GDS, slack       +11.7     0          +9.9      0         0      14,608
R12    3c404ba   GDS, sign-off    +19.5     0          +6.2      0         0      14,325
R13    a3ffbe3   GDS, sign-off    +11.3     0          +13.1     0         0      14,422
R14    8535977   GDS, sign-off    +28.6     0          +11.2     0         0      14,374
R15    --        GDS, slack       +28.6     0          +14.9     0         0      14,378
R16    cc4105e   GDS, sign-off    +28.6     0          +14.9     0         0      14,378
R17    2e09dff   GDS, sign-off    +28.6     0          +14.9     0         0      14,378
R17E   2e09dff   ECO, sign-off    +21.5     0          +14.9     0         0      14,441
R18    d37503b   GDS, sign-off    +28.6     0          +14.9     0         0      14,378
R18E   d37503b   ECO, sign-off    +21.5     0          +14.9     0         0      14,441
R19    49fe4c8   GDS (1.2 GHz)    +37.7     0          +10.8     0         0      14,452
R20    f4aeb40   GDS (1.2 GHz)    +35.1     0          +8.0      0         0      14,255
R21    85ccbd7   GDS (1.2 GHz)    +17.6     0          +3.0      0         0      14,327
R22    0f71084   GDS, slack       +20.3     0          +5.2      0         0      14,403
R23    0f71084   GDS, sign-off    +38.9     0          +12.2     0         0      14,378
R24    625f3aa   GDS (1.2 GHz)    -8.0      -23.6      +14.6     0         0      14,423
R25    81d57e9   GDS, sign-off    +25.0     0          +12.4     0         0      14,423
R26    0ef2386   GDS, cut off     --        --         --        --        --     --
R27    0ef2386   GDS, sign-off    +25.0     0          +12.4     0         0      14,423
R28    --        routing (1.2)    --        --         --        --        --     --
R29    --        GDS (1.1, 1.2)   +10.5     0          +5.6      0         0      --
R30    --        GDS (1.1, 1.2)   -3.8      -3.8       +5.4      0         0      --
R31    --        clock tree       --        --         --        --        --     --
R32    --        GDS (1.2 GHz)    -44.2     -464.8     +14.9     0         0      14,569
R33    e8ea5e4   GDS, sign-off    +6.5      0          +15.0     0         0      14,558
R34    ee9a462   GDS, sign-off    +9.8      0          +5.4      0         0      14,474
R35    0027c64   sign-off (1.1)   +34.6     0          +12.2     0         0      14,589
R35    0027c64   sign-off (1.2)   +1.8      0          +14.1     0         0      14,644
R36    86e641f   sign-off (1.1)   +10.7     0          +5.7      0         0      14,528
R36    86e641f   sign-off (1.2)   +7.4      0          +4.1      0         0      14,516
R37    1d6230a   cut off          --        --         --        --        --     --
R38    1b05dc5   sign-off (1.1)   +13.1     0          +9.2      0         0      14,666
R38    1b05dc5   sign-off (1.2)   +23.3     0          +10.9     0         0      14,448
=====  ========  ===============  ========  =========  ========  ========  =====  ==========

P1 ran on the RTL just before e8f49e7, with one erasure-mask register in
the rebuild. R3's setup figure is sign-off's. R2 and R3 ran with flow
scripts that were then in work and are committed in 1f56e69, and the commits
of C1, C2, R1, R4 and R5 were not kept. From R4 on, global routing left some
gcells over the router's adjusted capacity (0.3% of the die in R4, 1,017
edges in R7 and R8, 6,882 in R9, 6,401 in R11 and R12, 7,946 in R13 and
6,637 in R14), each with free tracks left, and none over the real
capacity. "GDS, slack" is a run whose sign-off ran the timing and
electrical groups alone. R9 is the run of release 1.0, ``make signoff``
from a fresh clone; its sign-off read +19.0 ps of setup and +14.1 ps of
hold (``signoff_r9.rst``). R11 ran in the development build; its sign-off
slack group read +14.1 ps of setup and +14.3 ps of hold. The sign-off runs
of R12 and R13 were stopped before their end (``fairmont_sar_layout.rst``).
R14 is the run of release 1.1, ``make final`` and then ``make signoff`` on
a fresh clone; its sign-off ended in SIGNOFF PASS with +38.9 ps of setup
and +2.8 ps of hold (``signoff_r14.rst``). R15 reran the ECO alone on a copy of R14's
routed block, with the flow change committed after it. R16 is the run of
release 1.2, ``make signoff`` on a fresh clone; its sign-off ended in
SIGNOFF PASS with +38.9 ps of setup and +12.2 ps of hold
(``signoff_r16.rst``), and its global route left 6,637 edges over the
adjusted capacity, as R14's did. R17 is ``make signoff`` on a fresh clone of 2e09dff,
which rebuilt R16's block to the byte and signed it off again, and R17E the
revision 2 ECO that the same run made on that block, with its own sign-off
ending in SIGNOFF OPEN on the equivalence check alone
(``fairmont_sar_rev2.rst``, which also holds the ECO's trials T1 to T5 on
R15's block). R18 and R18E are the run of release 2.0, ``make signoff`` on
a fresh clone of d37503b, which rebuilt both blocks to the byte of R17's
databases, gave the same sign-off verdicts and figures, and wrote revision
2's views (``signoff_r18.rst``). R19 to R22 are the 1.2 GHz grade, laid
out from synthesis at 0.833 ns in the development build, with their setup
and hold against that period (``fairmont_sar_1200.rst``). R19 and R20 left
the pins where the pin placer put them, R21 missed the insertion target by
0.2 ps, and R22's sign-off slack group missed hold in mode shift at FF by
0.2 ps on one input port. R23 is ``make signoff`` on a fresh clone of
0f71084, which rebuilt release 1.2 (its row, with sign-off's figures),
revision 2 and R22's grade to the byte, and signed off release 1.2 alone
(``signoff_r23.rst``). R24 and R25 are the grade again, R25's setup and
hold figures being sign-off's at 0.833 ns. R26 and R27 are ``make
signoff`` on a fresh clone of 0ef2386, the release run of release 2.1.
R26 was cut off in the grade's sign-off when its machine was shut down,
and its logs were lost. R27 rebuilt release 1.2 and revision 2 to the
byte of R18's databases and the grade to the byte of R25's, and its row
gives the grade's sign-off figures (``signoff_r27.rst``). R28 to R34 lay
out revision 3 in the development build (``fairmont_sar_rev3.rst``), on a
new machine on which release 1.2 was first rebuilt to the byte. R29 and
R30 laid out both grades, and their rows give the worse of the two. R31
rebuilt the 1.2 GHz tree alone. R33 is the 1.2 GHz grade and R34 the
1.1 GHz grade of release 3.0, with their final report's figures; their
sign-off figures are in ``signoff_r33_r34.rst``. R35 lays out revision 4
(``fairmont_sar_rev4.rst``), first in the development build from 40dd001,
where the 1.2 GHz grade stopped at the ECO's reroute, and then by ``make
signoff`` on a fresh clone of 0027c64. Its rows give the final report's
figures of each grade, and its sign-off figures are in
``signoff_r35.rst``. R36 is the release run of revision 5 and R38 that of
revision 6, each ``make signoff`` on a fresh clone, with the final
report's figures in their rows and sign-off's in ``signoff_r36.rst`` and
``signoff_r38.rst``. R37, the same run on 1d6230a, was cut off when its
machine was replaced, and left no figures.

2. Records
==========

2.1 P1, first placement
-----------------------

The first synthesis of the full RTL gave 71,431 cells at NUM_FLOWS = 40 and
68,132 at 32, against an estimate of 50,000. NUM_FLOWS was set to 32, the
value that comes nearest. The core was sized from the measured cell area at
48% (519.75 x 127.44 um).

Placement missed by 117.5 ps with 991 failing endpoints, 429 of them in the
rebuild. The worst path ran from the erasure mask ``u_rebuild.erased[3]``
through four buffer levels to ``low_part[466]``: one register drove about
1,500 gates. Density below the reassembly block was 39% (goal under 70%), and
the worst cut along the strip at the first global route was 60% at
x = 330 um (goal under 70%).

2.2 P2, erasure mask in slice copies
------------------------------------

The rebuild now holds the mask in one copy per 32-bit slice. TNS fell from
-30.3 ns to -1.7 ns. The worst path moved to the receive plane's header FIFO
(``after_slot`` through the 32-entry read mux to ``head_seq``, -76.7 ps) and
to its check (``rx_data`` to ``crc_state``, -46.8 ps). Both ran through x1
cells at slews near 140 ps, which points at sizing rather than depth.

2.3 P3, timing repair at placement
----------------------------------

The placement stage now ends with the flow's setup and hold repair on the
legalised placement. Setup met with 45.6 ps to spare and hold met at the fast
corner. The worst remaining paths were the aligner's pop decision (45.6 ps),
the parity plane's check state (52.1 ps) and a counter (53.9 ps).

=============  ==========  ==========
Figure         P2          P3
=============  ==========  ==========
WNS (ps)       -76.7       +45.6
TNS (ps)       -1,714      0
Area (um2)     32,382      32,224
=============  ==========  ==========

2.4 R2, first routed block
--------------------------

Scan chains were stitched after global placement, and the clock tree was
built with the SRAM clock pins taken off and hung back on the register tree
with a planned advance of 50 ps at SS (27 ps at FF). Setup met at the slow
corner, hold missed by 5.3 ps at the fast corner (10.1 ps total). Insertion
delay reached 316.6 ps at SS, and the register arrivals spread over 44.7 ps.
One SRAM (``u_reasm.u_bank1_q2``) was advanced by 69.2 ps against 50 planned,
17.5 ps outside the tolerance by the project's own clock-tree check. Hold
buffers took 3.6% of the cell area (1.8% on scan chains, 1.8% other, none at
SRAM inputs), and SLVT cells were 1.8% of the cells.

2.5 R3, routed block after the label change
-------------------------------------------

The RTL change of 2b34728 reran the flow from synthesis, with the clock
scripts as changed after R2. Every SRAM advance came within 6 ps of plan at SS
and 10 ps at FF. Setup and hold met at both corners with the flow's
parasitics.

===============================  =========  =========  ===========
Figure                           R2         R3         Limit
===============================  =========  =========  ===========
Hold WNS, fast corner (ps)       -5.3       met        0
Insertion, SS, latest (ps)       316.6      322.6      350
Register spread, SS (ps)         44.7       33.8       80
Worst SRAM advance off plan      19.2       5.7        15
Hold buffers, share of area      3.6%       7.5%       10%
SLVT share of cells              1.8%       1.5%       25%
Clock pin slew, worst (ps)       --         41.5       60
===============================  =========  =========  ===========

R3 has more than twice the hold buffers on the scan chains (9,280 buffers,
4.4% of the area); the cause has not been read yet. The project's own
scripts (``make signoff-scripts``) all passed on R3: insertion 337.2 ps at SS
on their own extraction, skew 35.0 ps, the worst SRAM offset 7.5 ps from plan,
hold buffers 7.51%, SLVT 1.50%, utilisation 51.1%, no unknown control output
after reset, and all 16 chains shifted correctly. The whole sign-off run on R3
is excerpted in ``signoff_r3.rst``.
