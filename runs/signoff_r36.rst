..
   ----------------------------------------------------------------------------
   signoff_r36.rst : sign-off of revision 5 in both grades, excerpt
   ----------------------------------------------------------------------------

=======================================
Sign-off of revision 5, run R36
=======================================

R36 is one uninterrupted ``make signoff LAYOUT_RUN=R36`` on a fresh clone
of commit 86e641f, with both grades of revision 5
(``fairmont_sar_rev5.rst``). It ran from 06:39 to 10:32 UTC. It rebuilt
release 1.2 from synthesis to the byte of R16's database
(8567848c0e4774c2) and its views, and laid out both grades (final
databases 6820ea57b32adbe2 at 1.1 GHz and e7e27b51147f55b1 at 1.2 GHz,
sha256 prefixes). The ECO's reroute of detoured wires closed at its first
call in both grades (``Violations left: 0``). ``make signoff`` ended with
``signoff: a step failed``: the 1.1 GHz grade misses the project's
clock insertion target by 1.3 ps, so that grade is **not signed off** in
R36. Every other step passed.

1. The 1.1 GHz grade
====================

Sign-off took 115 minutes and ended::

    SIGNOFF PASS fairmont_sar_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.02805 hold_slack_ns=0.002686 power_mw=176.08 synth_cells=70194

The worst setup is +28.1 ps in mode func at SS, from SRAM 4's read data
to ``u_rebuild.g_half[0].high_part[252]``. The worst hold is +2.7 ps in
mode shift at FF, from ``cin_data[29]`` to ``u_ingress.in_data[29]``
(+10.0 ps in mode func at FF). The IR check read::

    drop/VDD: 1.788 % (at most 3), 12.5 mV at input415 (324.513, 129.33)
    drop/VSS: 2.0276 % (at most 3), 14.2 mV at input343 (327.537, 129.06)

and the slew check a worst pin of 284.6 ps at SS against 320 ps.

The views, their read-back and the comparison with release 1.2's passed
(outline and every pin equal), with the self-test failing on its bad
case. With ``scan_en`` left free the shift view SDC reads -23.0 ps of
hold at FF and -12.2 ps at SS. The project's clock-tree check failed::

    FAIL clock tree: SS insertion 351.3, skew 38.6, offsets -11.5 to 56.7, worst miss -11.5; FF insertion 223.2, skew 28.7, offsets -8.1 to 36.2, worst miss +9.2 ps (limits 350.0, 80.0, 150.0, within 15.0 of plan)

The latest register is ``u_rebuild.g_half[0].g_bank[0].low_part[196]``,
behind an LVT ICGx1 (the rebuild's low bank gate) and three buffers
(BUFx6f, BUFx6f, BUFx8). The mean register arrival at SS is 305.2 ps
against 291.8 ps in R35, so the whole tree came out later on revision 5's
placement, as the tree has moved by tens of ps with small placement
changes before (349.8 ps in R34, 343.4 ps in R35). The other own checks
passed::

    PASS hold buffers: 224.0 um2, 1.54% of cell area (limit 10%); SRAM inputs 0.00%, scan chains 0.27%, ports 0.57%, other 0.70%
    PASS SLVT share: 2.08% of 87049 cells (limit 25%), utilisation 51.0% (plan 48%)
    PASS reset X, RTL: 28 control outputs known over 584 clk_core and 129 clk_reg samples
    PASS reset X, netlist: 28 control outputs known over 584 clk_core and 129 clk_reg samples
    PASS scan shift: 16 chains, 20576 flops, 1430 shifts each (longest chain 1366 + 64)

and each self-test failed on its bad case.

2. The 1.2 GHz grade
====================

Sign-off ran beside the 1.1 GHz grade and took 126 minutes. It ended::

    SIGNOFF PASS fairmont_sar_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.018189 hold_slack_ns=0.001748 power_mw=193.49 synth_cells=70265

The worst setup is +18.2 ps in mode func at SS, from ``cout_ready`` to
the enable of the egress skid gate, and the worst hold +1.7 ps in mode
shift at FF, from ``prx2_data[3]`` to plane 2's ``rx_data[3]`` (+11.5 ps in
mode func at FF). The IR check read::

    drop/VDD: 2.008 % (at most 3), 14.1 mV at input188 (349.083, 128.25)
    drop/VSS: 2.1237 % (at most 3), 14.9 mV at input188 (349.083, 127.98)

and the slew check a worst pin of 295.7 ps at SS (``hold31008/A``). The
views, their read-back and the comparison with release 1.2's passed. With
``scan_en`` left free the shift view SDC reads -73.0 ps of hold at FF and
-125.4 ps at SS. The project's own checks passed::

    PASS clock tree: SS insertion 342.8, skew 44.9, offsets -5.0 to 55.2, worst miss -9.7; FF insertion 223.7, skew 31.4, offsets 3.9 to 38.7, worst miss +11.7 ps (limits 350.0, 80.0, 150.0, within 15.0 of plan)
    PASS hold buffers: 269.1 um2, 1.85% of cell area (limit 10%); SRAM inputs 0.00%, scan chains 0.32%, ports 0.42%, other 1.11%
    PASS SLVT share: 16.66% of 89367 cells (limit 25%), utilisation 51.0% (plan 48%)
    PASS scan shift: 16 chains, 20576 flops, 1430 shifts each (longest chain 1366 + 64)

with both reset X checks passing as in the 1.1 GHz grade, and each
self-test failing on its bad case. The 1.2 GHz grade of revision 5 is
signed off in R36.

3. Revision 5's runs
====================

The twenty trace runs passed (``make traces-rev5``), and so did the nine
own runs (``make cases-rev5``) with the figures of
``fairmont_sar_rev5.rst``. ``make pair-case-rev3`` and ``make
pair-case-rev4`` failed on the earlier RTL as they must, and
``signoff-revision`` ended with every step passed.

4. Not run or open
==================

The 1.1 GHz grade's insertion miss is not mended in R36. Its clock gates
could take the SLVT twins as in the 1.2 GHz grade, but the 1.1 GHz grade
reads only the SLVT buffer library. A development build with the swap set
for the 1.1 GHz grade stopped in the tree stage with no clock arrival at
``u_reg_bridge.acc_addr[14]``; the cause was not read, and the change was
not kept. The shift-mode
hold read with ``scan_en`` free is worse than in R35 in both grades, and
its paths were not read. CI's steps were not run on a fresh clone before
landing; they ran in the development build (function checks of revision
5 and its own runs).
