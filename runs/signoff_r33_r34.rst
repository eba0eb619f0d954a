..
   ----------------------------------------------------------------------------
   signoff_r33_r34.rst : sign-off of revision 3 in both grades, excerpt
   ----------------------------------------------------------------------------

==============================================
Sign-off of revision 3, runs R33 and R34
==============================================

R33 is the 1.2 GHz grade and R34 the 1.1 GHz grade of revision 3, laid
out in the development build on a machine laid anew
(``fairmont_sar_rev3.rst``). Release 1.2 was first rebuilt there from
synthesis, and its final database came out as R16's, R18's and R27's
(8567848c0e4774c2, DEF 60fc87fb6640a1cd). Each grade's part of ``make
signoff`` then ran on its own layout, on CPUs of its own and side by side
for most of the time: ``make signoff-1200 LAYOUT_RUN=R33`` at commit
e8ea5e4 and ``make signoff-1100 LAYOUT_RUN=R34`` at commit ee9a462, which
adds only the 1.1 GHz grade's skew schedule as R34 built it. Both layouts
were made from the build files of these commits. ``make signoff-revision`` ran the trace runs and own runs of
revision 3. A fresh-clone ``make signoff`` of release 3.0 was not made.

=============  =======  ===================  ==================
Grade          Run      Database SHA-256     Views name
=============  =======  ===================  ==================
1.2 GHz        R33      38c37eefbb3f48cb     e8ea5e41703c, R33
1.1 GHz        R34      f3c1ce6b5ae318ac     ee9a4627bc13, R34
=============  =======  ===================  ==================

1. The 1.2 GHz grade, R33
=========================

Sign-off ran both modes at SS, TT and FF with ``--record`` and took 82
minutes, most of it the audit of the constraints (82.4 minutes on its own
thread) beside the mutants (66.6) and the DRC deck (65.5). It ended::

    SIGNOFF PASS fairmont_sar_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.019702 hold_slack_ns=0.006623 power_mw=193.628 synth_cells=70134

The worst setup is in mode func at SS, +19.7 ps, and the worst hold in
mode shift at FF, +6.6 ps (+13.9 ps in mode func at FF). The IR check
read::

    drop/VDD: 2.506 % (at most 3), 17.5 mV at clkbuf_leaf_1__029564_ (349.758, 65.61)
    drop/VSS: 2.2279 % (at most 3), 15.6 mV at input235 (327.807, 129.06)

and the slew check a worst pin of 279.2 ps at SS against 320 ps, on a
read repeater of plane 4's SRAM. The frozen check passed its four items
against release 1.2's final DEF (ports, pins, pin order, outline), and the
lock check its three items.

The other steps passed. The read-back of the views timed all 2,807
connected pins of the block model at both corners, and the view SDCs
loaded without the sign-off installation. With ``scan_en`` left free the
shift view SDC reads -83.6 ps of hold at FF, from ``scan_en`` to the SE
pins of the register bridge's clk_reg registers, which sign-off holds at
1 and does not time. The comparison with release 1.2's views found the
outline and every pin equal, and its self-test failed on the abstract
turned on end. The project's own checks read::

    PASS clock tree: SS insertion 344.8, skew 40.2, offsets -9.4 to 56.0, worst miss -9.4; FF insertion 223.9, skew 27.2, offsets -2.5 to 40.5, worst miss +13.5 ps
    PASS hold buffers: 388.8 um2, 2.67% of cell area (limit 10%); SRAM inputs 0.00%, scan chains 0.58%, ports 0.80%, other 1.29%
    PASS SLVT share: 13.88% of 89952 cells (limit 25%), utilisation 51.1% (plan 48%)
    PASS reset X, RTL: 28 control outputs known over 584 clk_core and 129 clk_reg samples
    PASS reset X, netlist: 28 control outputs known over 584 clk_core and 129 clk_reg samples
    PASS scan shift: 16 chains, 20554 flops, 1429 shifts each (longest chain 1365 + 64)

and each of their self-tests failed on its bad case. The read paths of
the routed block, before the ECO, kept at least 55.7 ps at SS, on SRAM 3.

2. The 1.1 GHz grade, R34
=========================

Sign-off ran both modes at SS, TT and FF with ``--record`` and took 84
minutes, beside R33's for most of it. It ended::

    SIGNOFF PASS fairmont_sar_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.038924 hold_slack_ns=0.009766 power_mw=175.552 synth_cells=69930

The worst setup is in mode func at SS, +38.9 ps, and the worst hold
+9.8 ps at FF in both modes. The IR check read 1.8483% (12.9 mV) on VDD
and 2.074% (14.5 mV) on VSS, and the slew check a worst pin of 279.6 ps at
SS. The frozen check passed its four items against release 1.2's final
DEF, and the lock check its three.

The other steps passed. With ``scan_en`` left free the shift view SDC
reads -53.6 ps of hold at FF, from ``scan_en`` to the SE pins of the
register bridge's clk_reg registers (``request``, ``reg_ack``, the first
stage of the acknowledge synchronizer), where release 1.2's views read
+3.1 ps. Sign-off holds ``scan_en`` at 1 and does not time it. The views'
comparison with release 1.2's found the outline and every pin equal. The
project's own checks read::

    PASS clock tree: SS insertion 349.8, skew 34.7, offsets -7.9 to 52.6, worst miss -10.2; FF insertion 231.6, skew 37.5, offsets -6.7 to 31.3, worst miss -6.7 ps
    PASS hold buffers: 301.8 um2, 2.09% of cell area (limit 10%); SRAM inputs 0.04%, scan chains 0.27%, ports 0.99%, other 0.79%
    PASS SLVT share: 1.89% of 87963 cells (limit 25%), utilisation 50.9% (plan 48%)
    PASS reset X, RTL: 28 control outputs known over 584 clk_core and 129 clk_reg samples
    PASS reset X, netlist: 28 control outputs known over 584 clk_core and 129 clk_reg samples
    PASS scan shift: 16 chains, 20554 flops, 1429 shifts each (longest chain 1365 + 64)

and each self-test failed on its bad case. The insertion meets its target
by 0.2 ps.

3. Revision 3's runs
====================

The twenty trace runs passed on revision 3's copy (``make traces-rev3``,
7.0 s of simulation, 16 minutes with the bench's build), and so did
revision 3's own runs (``make cases-rev3``)::

    case_headless_cells pass   FIGURE headless_plane3_cells_sent 899 FIGURE headless_plane3_credits 931
    case_tx_mask_interval pass FIGURE tx_mask_interval_lost 0
    case_rx_mask_interval pass FIGURE rx_mask_interval_lost 224
    case_crossed_masks pass    FIGURE crossed_masks_lost 2677

The lost figures count the cells that the masks discarded during the
interval, which the groups up to the first fresh heads count in LOST.

4. Not run
==========

A fresh-clone ``make signoff`` of release 3.0 was not made, so the
rebuild of both grades from a clean checkout is shown by the determinism
of the flow alone: R34's netlist is R30's to the byte and its tree after
CTS is R30's, and release 1.2 rebuilt to the byte. The lock check ran
inside both sign-offs.

Revision 2's ECO was rebuilt in the same build to try its listed
equivalence row again (``make rev2-layout``, whose DEF came out as R18's,
573e7e9599242d94, and ``signoff run signoff/fairmont_sar_rev2.toml --only
equiv``). Sign-off 1.6d left the same two registers of plane 0's receive
CRC undecided, and the row stays in ``signoff/pending``.
