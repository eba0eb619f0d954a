..
   ----------------------------------------------------------------------------
   runs.rst : table and records of the layout runs
   ----------------------------------------------------------------------------

======================
Fairmont-SAR run log
======================

1. Run table
============

Each row is one run of the flow on the full design. Slack is at the slow
corner (setup) and the fast corner (hold) with ideal clocks before the clock
tree, in ps. Area is the standard-cell and macro area that the placer reports.

=====  ========  ==============  ========  =========  ========  ========  =====  ==========
Run    Commit    Stage reached   WNS       TNS        Hold WNS  Overflow  DRC    Area um2
=====  ========  ==============  ========  =========  ========  ========  =====  ==========
P1     e8f49e7   placement       -117.5    -30,289    -10.6     0.2%      --     --
P2     e8f49e7   placement       -76.7     -1,714     -10.5     --        --     32,382
P3     0d87f87   placement       +45.6     0          met       --        --     32,224
=====  ========  ==============  ========  =========  ========  ========  =====  ==========

P1 ran on the RTL just before e8f49e7, with one erasure-mask register in
the rebuild. Overflow is the share of the die above 100% at a first global
route. A dash means that the figure was not taken in that run.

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

Not yet run on these databases: the clock tree, routing and any sign-off
check beyond the early one.
