..
   ----------------------------------------------------------------------------
   signoff_r35.rst : sign-off of revision 4 in both grades, excerpt
   ----------------------------------------------------------------------------

=======================================
Sign-off of revision 4, run R35
=======================================

R35 is ``make signoff LAYOUT_RUN=R35`` on a fresh clone of commit 0027c64,
with both grades of revision 4 (``fairmont_sar_rev4.rst``). It rebuilt
release 1.2 from synthesis to the byte of R16's database (8567848c0e4774c2)
and its views, and laid out both grades. The 1.1 GHz grade came out as the
development build's from 40dd001 (final database e51752507aa41d0f).

Every step after the layouts then failed in both grades at once. Both
grades' steps made revision 4's patched copy side by side, each call wrote
the one folder ``build/rev4/src.new``, and a patch found its file gone::

    eco/rev2/model.patch does not apply:
    can't find file to patch at input line 3
    OSError: [Errno 39] Directory not empty: 'build/rev4/src.new'

Release 3.0's sign-off had run its grades one after the other in the
development build, so the race had not shown. Commit 67453c9 gives each
call a folder of its own and a lock around the compare and replace. The
project's checks of that first attempt passed in both grades, since they
read the layout and not the copy.

The clone was then brought to 0fad0ed, which adds that fix and the files
that the first attempt had written into ``runs/`` (skew schedules,
hold-buffer tables and read-path pictures), and ``make signoff
LAYOUT_RUN=R35`` ran again in it. Every stage's input hash was unchanged,
so the layouts were taken as built, and the sign-off steps and revision
4's runs followed. This is not one uninterrupted ``make signoff`` from a
clean checkout: the layouts come from the first call at 0027c64 and every
later step from the second at 0fad0ed, whose build files differ only in
``scripts/patched_copy.py``.

1. The 1.1 GHz grade
====================

Sign-off ran both modes at SS, TT and FF with ``--record`` and took 114
minutes, most of it the audit of the constraints beside the mutants (91.3
minutes) and the DRC deck (89.5). It ended::

    SIGNOFF PASS fairmont_sar_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.038128 hold_slack_ns=0.009187 power_mw=175.94 synth_cells=69556

The worst setup is in mode func at SS, +38.1 ps, from a head sequence of
plane 4 to ``u_align.follow_limit[9]``, a register of revision 4's new
step. The worst hold is +9.2 ps in mode shift at FF (+14.4 ps in mode func
at FF). The IR check read::

    drop/VDD: 1.8553 % (at most 3), 13 mV at input124 (324.783, 129.33)
    drop/VSS: 2.0286 % (at most 3), 14.2 mV at input124 (324.783, 129.06)

and the slew check a worst pin of 279.6 ps at SS against 320 ps. The
frozen check passed its four items against release 1.2's final DEF, and
the lock check its two.

The other steps passed. The read-back of the views timed all 2,807
connected pins of the block model at both corners, and the view SDCs
loaded without the sign-off installation. With ``scan_en`` left free the
shift view SDC reads -8.1 ps of hold at FF (-53.6 ps in R34). The
comparison with release 1.2's views found the outline and every pin equal,
and its self-test failed on the abstract turned on end. The project's own
checks read::

    PASS clock tree: SS insertion 343.4, skew 42.4, offsets -9.5 to 53.3, worst miss -9.5; FF insertion 218.5, skew 37.0, offsets -10.6 to 33.9, worst miss -10.6 ps
    PASS hold buffers: 384.1 um2, 2.63% of cell area (limit 10%); SRAM inputs 0.02%, scan chains 0.87%, ports 1.08%, other 0.65%
    PASS SLVT share: 1.93% of 88188 cells (limit 25%), utilisation 51.1% (plan 48%)
    PASS reset X, RTL: 28 control outputs known over 584 clk_core and 129 clk_reg samples
    PASS reset X, netlist: 28 control outputs known over 584 clk_core and 129 clk_reg samples
    PASS scan shift: 16 chains, 20576 flops, 1430 shifts each (longest chain 1366 + 64)

and each self-test failed on its bad case.

2. The 1.2 GHz grade
====================

Sign-off ran as for the 1.1 GHz grade, beside it, and took 133 minutes,
most of it the audit of the constraints beside the mutants (85.7 minutes)
and the DRC deck (85.0). It ended::

    SIGNOFF PASS fairmont_sar_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.014897 hold_slack_ns=0.011807 power_mw=194.58 synth_cells=70324

The worst setup is in mode func at SS, +14.9 ps, from SRAM 3's read data
to the rebuild register, and the worst hold +11.8 ps at FF in both modes.
The IR check read::

    drop/VDD: 1.8231 % (at most 3), 12.8 mV at input221 (327.537, 129.33)
    drop/VSS: 2.0799 % (at most 3), 14.6 mV at _092428_ (327.51, 129.06)

and the slew check a worst pin of 311.2 ps at SS against 320 ps, at
``load_slew30126/A``. This grade keeps the close round's wires with their
detours (``fairmont_sar_rev4.rst``), and whether that net is one of them was
not read. The frozen check passed its four items, and the lock check its
three.

The other steps passed. The read-back of the views timed all 2,807
connected pins at both corners. With ``scan_en`` left free the shift view
SDC reads -5.2 ps of hold at FF (-83.6 ps in R33). The comparison with
release 1.2's views found the outline and every pin equal. The project's
own checks read::

    PASS clock tree: SS insertion 339.7, skew 45.3, offsets -5.9 to 52.0, worst miss -12.0; FF insertion 217.3, skew 32.1, offsets -3.5 to 34.0, worst miss -9.5 ps
    PASS hold buffers: 441.7 um2, 3.02% of cell area (limit 10%); SRAM inputs 0.02%, scan chains 0.57%, ports 0.56%, other 1.87%
    PASS SLVT share: 17.08% of 90979 cells (limit 25%), utilisation 51.2% (plan 48%)
    PASS reset X, RTL: 28 control outputs known over 584 clk_core and 129 clk_reg samples
    PASS reset X, netlist: 28 control outputs known over 584 clk_core and 129 clk_reg samples
    PASS scan shift: 16 chains, 20576 flops, 1430 shifts each (longest chain 1366 + 64)

and each self-test failed on its bad case. The read paths of the routed
block before the ECO kept at least 18.2 ps at SS, on SRAM 4.

3. Revision 4's runs
====================

The twenty trace runs passed on revision 4's copy (``make traces-rev4``,
6.6 s of simulation), and so did its eight own runs (``make cases-rev4``)::

    case_headless_cells pass         FIGURE headless_plane3_cells_sent 899 FIGURE headless_plane3_credits 931
    case_tx_mask_interval pass       FIGURE tx_mask_interval_lost 0
    case_rx_mask_interval pass       FIGURE rx_mask_interval_lost 360
    case_crossed_masks pass          FIGURE crossed_masks_lost 2955
    case_silent_live_planes pass     FIGURE silent_live_planes_fresh_ahead 62 FIGURE silent_live_planes_lost 882
    case_crossed_masks_random pass   FIGURE crossed_masks_random_lost 3924
    case_far_fresh_heads pass        FIGURE far_fresh_heads_lost 15280

``make pair-case-rev3`` ran ``case_silent_live_planes`` on revision 3's RTL,
where it failed as it must. ``make signoff`` ended with ``signoff: every
step passed``.

4. Not run
==========

The layouts of R35 and its sign-off steps came from two calls of ``make
signoff`` in one checkout (see above), not from one. The first call's
revision step built the benches and passed, and ``make traces-rev4
pair-case-rev3 cases-rev4`` ran again in the same checkout while the second
call's sign-off ran, so its revision step only ran the simulations again.
CI's steps ran on a fresh clone of 0027c64 (``.ci/run``) and passed.

Revision 2's listed equivalence row was tried again on its ECO's database
from an earlier session's development build (``signoff run
signoff/fairmont_sar_rev2.toml --only equiv``). Sign-off 1.6d left the same
two registers of plane 0's receive CRC undecided, and the row stays in
``signoff/pending``.

Targets against R35's figures
=============================

The table below lists each target of the specification against its
figure in R35 for both grades, as release 4.0's README gave it. The last
two rows came from ``make traces-rev4`` and ``make cases-rev4`` of commit
0fad0ed. Figures that rest on the typical-only SRAM views are estimates.

=================================  =============  ======================  ======================  ============
Target                             Limit          1.1 GHz grade, R35      1.2 GHz grade, R35      Source
=================================  =============  ======================  ======================  ============
Setup, both modes, SS              >= 0 ps        +38.1 ps                +14.9 ps                sign-off
Hold, both modes, SS and FF        >= 0 ps        +9.2 ps (shift, FF)     +11.8 ps (FF)           sign-off
Slew, every pin                    <= 320 ps      279.6 ps worst          311.2 ps worst          sign-off
clk_core insertion with offsets    <= 350 ps      343.4 ps (SS)           339.7 ps (SS)           own check
Skew outside the schedule          <= 80 ps       42.4 ps (SS)            45.3 ps (SS)            own check
SRAM offsets against plan          <= 15 ps       10.6 ps worst (FF)      12.0 ps worst (SS)      own check
Hold buffers, FF                   <= 10% area    2.63%                   3.02%                   own check
SLVT share                         <= 25% cells   1.93%                   17.08%                  own check
Egress latency                     <= 11 cycles   9 cycles                9 cycles                sign-off
Throughput each way                1000 / kcycle  1000 and 1000           1000 and 1000           sign-off
Static IR drop per rail            <= 3%          1.86% VDD, 2.03% VSS    1.82% VDD, 2.08% VSS    sign-off
DRC, LVS, routing                  clean          pass                    pass                    sign-off
Antennas                           clean          n/a, no kit rules       n/a, no kit rules       sign-off
Equivalence                        proved         pass                    pass                    sign-off
Frozen pins and outline            unchanged      pass                    pass                    sign-off
Power, workload at TT              none           175.9 mW                194.6 mW                sign-off
Die area (outline)                 fixed          69,051.46 um2           69,051.46 um2           sign-off
Cells (estimate 50,000)            32..48 flows   69,556 at 32 flows      70,324 at 32 flows      sign-off
Protocol model traces              20 runs pass   20 pass                 20 pass                 trace runs
Revision 4's own runs              8 runs pass    8 pass                  8 pass                  own runs
=================================  =============  ======================  ======================  ============
