..
   ----------------------------------------------------------------------------
   fairmont_sar_rev2.rst : revision 2 ECO, saturating counters
   ----------------------------------------------------------------------------

=====================================
Revision 2 ECO: saturating counters
=====================================

1. Testbench and model
======================

Revision 2 stops every event counter at 0xFFFF_FFFF and reads ID as
0x5341_5202 (``doc/interface.rst``, sections 8.2 and 8.3). The reference model and the
testbench follow it through ``eco/rev2/model.patch`` and
``eco/rev2/bench.patch``, committed in 993b1f7 and df8dc3b, and the frozen
model and testbench files are unchanged. The runs below were made on the
patches of df8dc3b, with ``+seed=1`` where no seed is given, in copies that
``make rev2-source`` or ``scripts/patched_copy.py`` built under ``build/``.

1.1 What the registers run drives
---------------------------------

The model gained ``count_up``, which stops a count at 0xFFFF_FFFF, and its
receive counters, the bench's TX and RX counts and the check errors of the
link model all count through it. LOST takes the lost cells of a group as one
increment. The ``registers`` run keeps its earlier steps, with the wrap of
the traffic counters turned into a stop at the top and the write and
read-back of 0xFFFF_FFFF extended from twelve counters to all fourteen. It
then goes through the steps below, with the link and cin models only, at
ports of the block.

==========================  ===================================================
Step                        Drive and check
==========================  ===================================================
Single events               All fourteen counters loaded with 0xFFFF_FFFE at
                            rest, then one broken cell on each plane twice in
                            traffic. Every counter is read against the model.
LOST by 1 to 4              For each rise n, LOST loaded with 0xFFFF_FFFF - n
                            and with 0xFFFF_FFFF - n + 1, and then left at the
                            top, before one group whose dropped cells lose n
                            data cells in one cycle. LOST must read 0xFFFF_FFFF.
Writes in events            Ten writes of 0xFFFF_FFFE and ten of 0xFFFF_FFFF
                            to each counter while its events run, each read
                            back as 0xFFFF_FFFF. Every counter is then read
                            against the model.
Past bit 31                 All counters loaded with 0x7FFF_FFFF, then broken
                            cells and a group that loses 3. Every counter and
                            ID are read against the model.
Core reset                  All counters loaded with 0xFFFF_FFFF, then a core
                            reset. Every counter must read 0, and ID its value.
==========================  ===================================================

LOST rises by several cells in one cycle only when a released group has two
or more erased planes (section 6.5 of the interface). The run drops the cells
of plane 4 and one data plane for a rise of 1, and of n data planes for a rise
of 2 to 4, and a clean group follows so that the dropped planes are seen
ahead and erased at once.

The events for the writes come from traffic at full rate. A masked plane
whose every cell fails its check gives CHECK_ERR k, ERASED k and REBUILT
events in every group, two masked data planes give LOST a rise of 2 in every
group, and TX_CELLS and RX_CELLS count in nearly every cycle. A write lands
one cycle after the access inside the block, and no port shows that cycle,
so the run starts the ten writes of each value at the ten phases of clk_reg
against a span of 44 clk_core cycles. A scratch copy of the patched sources,
not kept, had a monitor on the ports of ``u_regs`` that counted the writes
landing with an event. Sign-off does not let the bench itself reach inside
the block. With seeds 1 to
8, each of the twelve sparse counters met an event in 2 or 3 of its ten
writes below the top and in 2 or 3 at the top, and TX_CELLS and RX_CELLS met
one in every write.

1.2 Unpatched and partly patched RTL
------------------------------------

A copy with the model and bench patches and without ``rtl.patch`` fails the
run at its first read of ID::

    python3 scripts/patched_copy.py --out build/rev2_unpatched/src eco/rev2/bench.patch eco/rev2/model.patch
    make bench-build BENCH_DIR=build/rev2_unpatched/bench BENCH_FILES=build/rev2_unpatched/src/tb/files.f
    build/rev2_unpatched/bench/verilator/fairmont_sar_tb +test=registers +seed=1 +verilator+seed+1 +verilator+quiet +period_ns=0.909

    BENCH FAIL cycle 289: ID: register 0000 reads 53415201, expected 53415202

The bench stops at its first failure, so two more copies were made in the
same way to reach the counter checks. With only the ID hunk of
``rtl.patch`` the counters wrap, and the run fails at the traffic counters.
With the whole ``rtl.patch`` but saturation taken out of the write cycle
(``sum[32] && !hit``), it fails at the first write at the top that met an
event::

    BENCH FAIL cycle 5411: TX_CELLS after 5 cells from FFFFFFFE: register 0068 reads 00000003, expected ffffffff
    BENCH FAIL cycle 17939: CHECK_ERR0 after a write of ffffffff in its events: register 0020 reads 00000008, expected ffffffff

1.3 Patched copy
----------------

``make rev2-source`` followed by ``make bench BENCH_DIR=build/rev2/bench
BENCH_FILES=build/rev2/src/tb/files.f`` passed all twelve runs in Verilator,
in 6.7 s together against 4.8 s for ``make bench`` on the frozen sources.
The ``registers`` run also passed with seeds 2 to 8, and with seed 1 in the
four-state simulator of ``tools/sim.mk`` (57,212 cycles, since that simulator
draws its own phase of clk_reg). Its length in Verilator is compared below.

=====================  ==================  ==================
Figure                 Frozen sources      Patched copy
=====================  ==================  ==================
Runs passed            12 of 12            12 of 12
registers, cycles      9,156               54,247
registers, wall time   101 ms              853 ms
=====================  ==================  ==================

1.4 Coverage and mutants
------------------------

``make function-check-rev2`` ran ``signoff run signoff/fairmont_sar_rev2.toml
--only lock,design,bench,mutants,coverage`` on the patched copy, and ``make
function-check`` the same checks of the frozen configuration, whose
testbench is unchanged. Both ended in SIGNOFF PARTIAL with every selected
check passed. The lines of the revision 2 run are these::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        17 of 17 items passed, 224 s
    PASS  coverage     4 of 4 items passed, 228 s
    PASS  mutants      2 of 2 items passed, 442 s
    SIGNOFF PARTIAL fairmont_sar_rev2 (not signed off): 5 passed; not run: gatesim, size, ...

The figures of report.json in the two configurations are listed below.

=========================  ==========================  ==========================
Figure                     fairmont_sar.toml           fairmont_sar_rev2.toml
=========================  ==========================  ==========================
Bench runs                 12 pass                     12 pass
Line coverage              100%, 772 of 772            100%, 774 of 774
Branch coverage            100%, 300 of 300            100%, 301 of 301
Mutants, all               30 of 30 caught             30 of 30 caught
Mutants, control logic     20 of 20 caught             20 of 20 caught
=========================  ==========================  ==========================

No survivor was left. Of the fifty mutants drawn for revision 2, two fall in
``sar_regs`` (a counter address bit and the write enable) and none on the
saturation, so the checks of section 1.2 stand for it.

1.5 Not run in the testbench work
---------------------------------

Gate-level simulation, equivalence, the layout flow of the ECO and the
whole sign-off were not run. The other eleven runs were not repeated with
seeds other than 1, and the trace runs of ``make traces-rev2`` were not run.
The bench does not see whether a write met an event, which only the scratch
monitor measured. A write below the top that meets an event is checked only
by its saturated result, since every later event gives the same reading.

2. Size before the layout
=========================

The patched RTL was synthesized as the frozen RTL is (``make rev2-synth``)
and set against the frozen netlist before the routed block was touched.
Synthesis gives 185 cells more in all (69,335 against 69,150, both at 32
flows), and the fan-in cones of the 450 changed registers (the fourteen
counters and hold_data bits 0 and 1) grow from 2,364 to 2,502 cells.

======================================  ==========  ===========
Netlist                                 Cells       Cone cells
======================================  ==========  ===========
Frozen synthesis                        69,150      2,364
Patched RTL, synthesized                69,335      2,502
======================================  ==========  ===========

A patch that keeps every routed cell cannot take synthesis's own adders,
which would replace the frozen ones. It adds the saturation beside them,
684 cells by construction (the count is worked in the ECO's sign-off
configuration), and timing repair may add up to 66 more. The ECO's goals
rest on these figures: at most 750 cells added, 1,800 nets routed again,
and no cell moved, resized or removed.

3. ECO trials on R15's block
============================

The ECO script was tried five times on the routed block of R15, which is
the frozen block (R16 rebuilt it from a clean checkout with the same
figures). Each trial ran the script, the final stage and the flow's report.
Setup is the flow's at SS on its own extraction.

=====  =================================================  =====  =======  ==========
Trial  Change                                             Cells  Nets     Setup, SS
=====  =================================================  =====  =======  ==========
T1     OR at each counter D input, cells at the mean of   736    1,712    +4.6 ps
       their connections, repair to 5 ps
T2     As T1, repair to 20 ps                             671    1,647    -34.5 ps
T3     LVT ORs with the sum on pin B, one buffer on each  703    1,679    +0.1 ps
       hit register's net
T4     Single-event counters lose their event at the top  269    829      -125.3 ps
       of the range instead of an OR at each D input
T5     As T3, each OR starts on its register              687    1,663    +21.5 ps
=====  =================================================  =====  =======  ==========

The worst path of every trial is a counter's carry path from its
counter_hit register, the longest in the register file. The frozen block's
worst setup path, +28.6 ps by the same measure, lies elsewhere. In T1 and T3 the OR sat halfway
between the adder's last gate and the register, so that both drove a long
wire, and the OR added 35 ps there. T2's repair stopped early, and the hit
register's own net then carried the new loads, 31 ps on its clock-to-output
time. In T4 the event entered the adder's carry chain 190 ps later than the
base does. T5 places each OR on its register, and the adder's last gate
drives the wire that it drove before. T5 is the script as committed. Hold
stayed at +14.9 ps (FF) in every trial, and the clock arrivals at every
register and SRAM were unchanged within 0.2 ps.

4. Run R17, the ECO and both sign-offs
======================================

R17 is ``make signoff`` on a fresh clone of 2e09dff with an empty build
folder. It built the frozen block from synthesis to GDS (its final DEF is
byte for byte R16's), synthesized the patched RTL, ran the ECO script on
the frozen routed block, and ran the sign-offs of both configurations side
by side, the frozen block's on six CPUs and revision 2's on six others, at
four jobs each. They took 95 and 98 minutes, with up to 35 GB of the
machine's memory in use. The disk of the machine filled up during the
flow's ECO stage, and ``make signoff`` was started again in the same
folder, which went on from that stage.

The script made the same 684 cells as trial T5, and its repair added 3
(two slew buffers and one hold buffer). The new cells lie in the register
file at the west end (``fairmont_sar_rev2_cells.png``). The release's
global route left its congested gcells along the south edge and over the
easternmost reassembly pair, and none of its 4,900 congestion markers lies
within 10 um of the new cells (read from the release's congestion report
after the trials). The ECO's incremental global route stored no congestion
marker, and detailed routing ended with no violation.

The frozen block's sign-off ended in SIGNOFF PASS, as R16's did, with the
same figures. Revision 2's ended in SIGNOFF OPEN, 28 checks passed and one
open on ``signoff/pending``::

    PASS  frozen       6 of 6 items passed
    PASS  goals        10 of 10 items passed
    ERROR equiv        registers: 2 of 20422 registers' next states are undecided:
                       g_rx[0].u_rx_plane.check_error, g_rx[0].u_rx_plane.entry[1][1]
    SIGNOFF OPEN fairmont_sar_rev2 (not signed off): 28 passed; open: equiv;
                 not applicable: antenna, rebuilt, levels, faults, record

The two undecided registers lie in the receive CRC of plane 0, which the
ECO does not touch. Synthesis of the patched RTL built that cone with 919
cells where the frozen netlist has 907, and the equivalence check, at its
fixed budget of 50,000 conflicts, proved neither way. Every other register,
output, clock, reset and SRAM input was proved. ``make rev2-cones-check``
stands in: every cone of an output or of a register outside the changed
ones holds the same cells and connections in the ECO's netlist as in the
frozen one, buffers aside, and sign-off proved the frozen netlist equal to
its RTL in R16. Its bad case, with hold_data bits 0 and 1 left out of the
changed registers, fails on the revision cells. The rtl check, which takes
the patched RTL, passed. In a trial, eqcheck on the ECO's final netlist
against the patched RTL gave no answer after 13 minutes (exit 2), and it
is not part of the flow.

The figures of the two configurations in R17 are listed below.

=============================  ==================  ==================
Figure                         Frozen, R17         Revision 2, R17
=============================  ==================  ==================
Setup slack, SS                +38.9 ps            +32.0 ps
Worst setup path               g_rx[2] fill[4]     counter 10, bit 31
Hold slack, shift, FF          +12.2 ps            +12.1 ps
Hold slack, func, FF           +15.5 ps            +15.5 ps
Worst slew, SS                 280.3 ps            281.1 ps
Clock slew, TT                 33.2 ps             33.2 ps
Port skew, SS                  27.5 ps             27.5 ps
Worst IR drop                  1.96%               1.96%
Power, TT                      174.9 mW            174.9 mW
Placed cells                   87,633              88,320
Cells added, moved, resized    --                  687, 0, 0
Cells removed                  --                  0
Nets routed again              --                  1,690
Line and branch coverage       772, 300 of all     774, 301 of all
Mutants, all and control       30 and 20 of all    30 and 20 of all
Sign-off run                   95 min              98 min
=============================  ==================  ==================

The frozen check kept ports, pins, pin order, outline, clock tree and
placement. Logic, netlist and base layers were not kept, since the change
adds logic, cells and wires.

The steps after the sign-offs all passed. The project's own checks on
revision 2's database gave a clk_core insertion of 344.4 ps at SS, 39.5 ps
of skew and SRAM offsets within 5.9 ps of plan, as on the frozen block,
hold buffers at 2.84% of the cell area, SLVT at 1.70%, no unknown control
output after reset on the patched RTL and on the ECO's netlist, and all 16
chains shifted. The cone check passed and its bad case failed. All twenty
trace runs passed on the patched copy as on the frozen sources. The steps
of ``make signoff`` took 35 minutes to GDS (the flow's ECO stage ran twice,
once cut short by the full disk), 104 for the revision 2 ECO and both
sign-offs, 3 for the read-back of the views, 8 for the own checks and 24
for the trace runs, about three hours in all.


5. Run R18, release 2.0
=======================

R18 is ``make signoff LAYOUT_RUN=R18`` on a fresh clone of d37503b, with
an empty build folder, after every scratch build on the machine had been
deleted (118 GB free at the start). It rebuilt release 1.2's block and the
ECO to the byte of R17's databases, DEFs and netlists, and both sign-offs
gave R17's figures (``signoff_r18.rst``, which also gives the time of each
step and check group). R18 is the first run that wrote and read back
revision 2's views.

5.1 Equivalence
---------------

The equivalence check of revision 2 ran 2,216 s and left the same two
registers undecided as in R17. Its folder holds the command line of the
proof engine, which gives the conflict budget of both the sweep and the
final SAT call (``abc.log``)::

    ======== ABC command line "&r abc.aig; &st; &fraig -x -C 50000; &sat -a -z -C 50000; &w abc.rest.aig; &put; write_cex abc.cases"

and ``points.txt`` lists the two registers::

    undecided registers g_rx[0].u_rx_plane.check_error
    undecided registers g_rx[0].u_rx_plane.entry[1][1]

``abc.cases`` holds no counterexample. The check was also run again alone
(``signoff run signoff/fairmont_sar_rev2.toml --only equiv``) on R17's build
folder before R18, with the same sign-off version, 1.6d. It took 1,367 s
and left the same two registers undecided. The row of ``signoff/pending``
stands as it was, with ``make rev2-cones-check`` in its place, which passed
in R18.

5.2 Views
---------

``make views-rev2`` wrote revision 2's views from the ECO's final database
in the same sessions as release 1.2's, one session for each corner's timing
model, and ``make views-readback-rev2`` read them back. Both sets passed.
Revision 2's lines are below. Against release 1.2's they read less setup
at SS in mode func (22.2 against 29.0 ps, on the counter carry path), more
hold at SS (42.2 against 40.4 ps), and 3.0 ps of hold for ``scan_en`` at FF
in mode shift, where release 1.2 has 3.1 ps (the read-back reports slack
and does not judge it)::

    PASS views SDC func: ... slow setup 22.2 hold 42.2 ps, fast setup 237.8 hold 16.1 ps
    PASS views SDC shift: ... slow setup 1782.4 hold 42.2 ps, fast setup 3801.9 hold 3.0 ps
    PASS views read-back slow: 2807 pins timed, worst setup 379.9 ps, worst hold 92.9 ps
    PASS views read-back fast: 2807 pins timed, worst setup 624.9 ps, worst hold 29.3 ps

``make views-compare`` then set the two sets side by side
(``scripts/compare_views.py``). Its summary for R18 is::

    1        abstract             fairmont_sar.lef                equal
    2.1      timing model slow    fairmont_sar_slow.lib           differs
    2.2      timing model fast    fairmont_sar_fast.lib           differs
    3.1      constraints func     fairmont_sar.func.sdc           differs
    3.2      constraints shift    fairmont_sar.shift.sdc          differs
    3.3      constraints view     fairmont_sar.view.sdc           differs
    4.1      clock arrivals slow  fairmont_sar_slow.clocks        differs
    4.2      clock arrivals fast  fairmont_sar_fast.clocks        equal

The constraint files differ only in the arrival table of their headers (at
most 0.2 ps), with the same commands. In each timing model 1,555 of 5,616
arcs moved, at most 1.37 ps at SS and 0.57 ps at FF on a port arc, and the
SS minimum period of clk_core rose by 7.15 ps to 887.50 ps. The netlist has
687 more instances and the same ports. The integration notes give the
table of what a top must read again (section "Revision 2"). Before it was
wired into the flow, the comparison script was run on release 1.2's views
against themselves (every section equal), on a copy with a few hand edits
(each found, nothing else reported) and on a copy with its SS model cut off
in the middle, where it stopped with exit status 1 (``file ends inside
group pin``).

5.3 Open
--------

Revision 2 is released as 2.0 and is not signed off, with the equivalence
row open. Its views were not tried in a top. The GDS of each run carries
its time of writing, so the two blocks' GDS files were compared only by
the databases and DEFs that they are made from.
