..
   ----------------------------------------------------------------------------
   fairmont_sar_rev3.rst : revision 3, plane link repairs in both grades
   ----------------------------------------------------------------------------

=================================================
Revision 3: plane link repairs in both grades
=================================================

1. Defects and repair
=====================

Two faults of the plane links were reported against revision 2 with legal
input at the ports.

* A cell whose first beat the fabric lost returned no credit and counted no
  check error, because the receive plane took a beat with ``_valid`` high
  and ``_first`` low outside a cell for nothing at all. After 32 such cells
  on one plane the far transmitter held no credit there and started no
  further group on any plane.
* After an interval in which no cell reached the aligner, the far end's
  group sequence had moved on and E had not. Heads that came 1 to 64
  groups behind E were dropped as stale, and heads 65 to 959 groups away
  cost a timeout and a resynchronization with the groups that arrived
  meanwhile. It arose when every transmit plane of the sender was
  inactive (the segmenter still numbered its groups), when every receive
  plane was masked, and when transmit and receive masks together left no
  plane carrying cells.

Revision 3 (``eco/rev3``, on revision 2's patches) repairs both. The
receive plane counts up to three beats after a first beat as that cell's,
and takes any further beat for a cell that lost its first beat, counted
once and freed once. The segmenter numbers only groups that a plane
carries, and the aligner moves E, while synchronized, to the sequence of
an intact cell on a masked plane that lies in the far window. ID reads
0x5341_5203. The interface specification states the rules (sections
"Groups, Parity and Idle Cells", "Link Assumptions", "Malformed Cells",
"Synchronization").

The first form of the receive rule counted the four cycles from a first
beat instead of its beats. ``check_errors`` failed on it: the bench's
spliced cells deliver the rest of the next cell later than its cycles,
and that rest was taken for a new cell (``link plane 4: receiver granted
more than 32 slots``). The count of beats, which rests on the fabric never
adding a beat, passed. The same run also sent stray beats outside any
cell, which an added beat is and which the new rule takes for a cell that
lost its first beat, so revision 3's bench turns them into cells that lose
their first beat.

2. Tests
========

The runs below are revision 3's own (``make cases-rev3``). Each failed on
a copy with revision 3's testbench and model patches but revision 2's RTL,
and passed on revision 3, with ``+seed=1``.

========================  ======================================================================
Run                       Failure on revision 2's RTL
========================  ======================================================================
case_headless_cells       the far transmitter stopped after 26 of 100 damaged cells on plane 3,
                          with 0 credits on that plane
check_errors (changed)    CHECK_ERR0=58/60 ... CHECK_ERR4=63/65 (read/expected)
case_tx_mask_interval     the sender's first sequence after 1000 masked groups is 273, expected
                          267 after 266, the last sent before the mask
case_rx_mask_interval     flow 21: cell 5005 (group 1251, position 0) missing
case_crossed_masks        flow 22: cell 5452 (group 1362, position 3) missing
========================  ======================================================================

The three mask runs link two copies of the block plane for plane
(``tb/fairmont_sar_pair_tb.sv``), with one-way latencies of 1 to 20
cycles, and check that every cell accepted at the sender after the
interval reaches the receiver's ``cout`` in order. Each also has a
300-group interval, which passes on revision 2 too. The model and the
transmit checker number only carried groups (``eco/rev3/checker.patch``),
exact wherever the bench knows the planes' activity. With that change
``resets``, ``resync`` and ``case_resync_one_plane`` fail on revision 2's
RTL (``group 200 has sequence 200, expected 190 to 194``) and pass on
revision 3. On revision 3 the 12 sign-off runs and the 20 trace runs pass
with their figures unchanged (egress latency 9 cycles, 1,000 cells per
1,000 cycles each way, skew 111 cycles at full rate, pause 352 cycles).

Not tested: the limit of two damaged cells in a row that count as one,
and beats ignored right after the link comes up. The four new runs
passed on further seeds (2 to 8) on earlier forms of the RTL patch, and
on seeds 2 to 5 on its final form for the pair runs and 2 to 4 for
``case_headless_cells``.

3. Layout runs
==============

Both grades lay revision 3 out afresh from synthesis: the 1.1 GHz grade
with release 1.2's constraints and settings (``make GRADE=1100``), the
1.2 GHz grade with its own (``make GRADE=1200``), each with release 1.2's
pins copied. Figures are the flow's final report, in ps, setup at SS and
hold at FF in mode func, and the project's own clock-tree check for the
insertion at SS. Release 1.2 itself was rebuilt to the byte on this
machine (final database 8567848c0e4774c2).

=====  =====  =================================================  =======  ======  =========  =================
Run    Grade  Change                                             Setup    Hold    Insertion  Result
=====  =====  =================================================  =======  ======  =========  =================
R28    1.2    first receive rule (cycles)                        --       --      --         stopped at route
R29    1.1    receive rule by beats                              +25.2    +11.4   --         RTL changed
R29    1.2    receive rule by beats                              +10.5    +5.6    --         RTL changed
R30    1.1    count held at three while the link is down         +12.7    +5.4    349.9      slew 368 ps
R30    1.2    count held at three while the link is down         -3.8     +12.2   375.5      insertion
R31    1.2    tree skew bound 64 ps                              --       --      --         tree unchanged
R32    1.2    BUFx8 smallest clock buffer                        -44.2    +14.9   345.6      one read bit
R33    1.2    detours routed again, second close round           +6.5     +15.0   344.8      sign-off PASS
R33    1.1    BUFx8 and detours as for 1.2                       +7.4     +12.3   --         insertion 368.7
R34    1.1    release 1.2's clock buffers, detours routed again  +9.8     +5.4    349.8      sign-off PASS
=====  =====  =================================================  =======  ======  =========  =================

3.1 R30, the tree and a detour
------------------------------

R30's 1.2 GHz tree came out with 12 levels (11 in release 1.2 and in the
1.1 GHz grade), and its latest register, ``u_rebuild.g_half[1]``'s
``low_part[147]`` at the south edge beside the clock root, reached 375.5 ps
at SS against 350 ps. Its clock climbs to the centre line, runs 90 um
west and comes back east through five more buffers. The tree's estimate
after CTS was 320.1 ps, and routing and extraction added 36 ps, against
26 ps in release 1.2. R31 bounded the tree's skew at 64 ps instead of 56,
and the tree came out the same to the picosecond. R32 left BUFx6f out of
the tree's buffers: 10 levels, 306.5 ps after CTS and 345.6 ps by the
project's check on the routed block.

The 1.1 GHz grade of R30 met the tree at 349.9 ps, but sign-off's slew
check failed at two pins::

    fail slew/func/SS: 2 pins over; worst load_slew29339/A 0.3684 ns (at most 0.32), load_slew29338/A 0.334 ns

``load_slew29337`` drove 242 um of wire to a load 42 um away. R32's
1.2 GHz block missed setup by 44.2 ps at 12 ends, all one SRAM read bit
(bit 45 of plane 4's word into the four quarters), on nets with 86 ps of
wire between buffers 24 um apart. In both, wires that the ECO's last round
had routed went far round on the crowded south rows. ``flow/reroute.tcl``
now takes off the wire of every signal net more than three times its
pins' half perimeter and 100 um longer than it, and routes it again ahead
of a second close round. On R32's routed block it routed 41 nets again,
left none detoured, and setup went from -44.2 to +5.3 ps.

3.2 R33 and R34
---------------

R33 took both changes into the flow. The 1.2 GHz grade's tree kept R32's
10 levels (344.8 ps by the project's check), 43 detoured nets were routed
again, and the block ended at +6.5 ps of setup and +15.0 ps of hold.
BUFx8 as the smallest buffer did not serve the 1.1 GHz grade: its tree
came out 10 levels deep but reached 368.7 ps at SS on the flow's own
extraction, 50 ps after its estimate after CTS. R34 therefore went back
to release 1.2's clock buffers for the 1.1 GHz grade, with the rerouting
and the second close round. Its netlist is R30's to the byte and its tree
after CTS is R30's. Its reroute took 30 nets off and routed them again,
and one read net of SRAM 4 stayed 147.7 um long for pins 47.4 um apart
without missing a limit. The tree came out as R30's: 349.8 ps at SS by the
project's check, 0.2 ps inside the target.

Both grades then passed sign-off and the project's checks
(``signoff_r33_r34.rst``). The figures before and after the two layout
changes are listed below, from sign-off for slack and slew and from the
project's check for the insertion.

=============================================  ==========  ==========  ==========  ==========
Figure                                         1.1, R30    1.1, R34    1.2, R30    1.2, R33
=============================================  ==========  ==========  ==========  ==========
clk_core insertion at SS, ps (limit 350)       349.9       349.8       375.5       344.8
Setup at SS, flow's final report, ps           +12.7       +9.8        -3.8        +6.5
Setup at SS, sign-off, ps                      --          +38.9       --          +19.7
Hold at FF, sign-off, ps                       --          +9.8        --          +6.6
Worst slew at SS, sign-off, ps (limit 320)     368.4       279.6       --          279.2
Detoured nets in the final database            2           0           1           0
=============================================  ==========  ==========  ==========  ==========

The detour count is taken with three times the half perimeter plus 100 um.
R30's 1.2 GHz block was not signed off, and its slew was not read.
