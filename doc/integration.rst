..
   ----------------------------------------------------------------------------
   integration.rst : hand-off data of the block for the chip top
   ----------------------------------------------------------------------------

==================================
Fairmont-SAR Integration Notes
==================================

.. sectnum::

Block
=====

Fairmont-SAR is hardened flat as one level, ``fairmont_sar``, in a 4:1 strip
of 524.07 x 131.76 um (69,051.46 um\ :sup:`2`) around a core of 519.75 x
127.44 um. The chip carries twelve copies, each with the ODU mapper to the
north and the fabric interface to the south. The ports and their behavior
are specified in the interface specification, and this document gives what
the top needs to place the block, time it and connect its supplies, resets
and scan chains.

Every figure below comes from the routed run R16, ``make signoff`` on a
fresh clone of commit cc4105e with an empty build folder, unless another
source is named. The sign-off run of R16 gave the verdict PASS: 28 checks
passed, none failed, and six (frozen, antenna, rebuilt, levels, faults and
record) had nothing to judge. It ran without the release bars, so its
report gives release as false. The views and their read-back passed as
well. The disk of the machine filled up during the later steps of
``make signoff``, and the SRAM read paths, the project's own checks and the
twenty trace runs failed on it. They were run again from the same build
folder, where the read paths, the own checks with their self-tests and all
twenty trace runs passed. Figures that rest on the typical-only SRAM views
are marked as estimates.

Hand-off Views
==============

``make views`` writes the views below into ``build/views`` from the final
database of the layout, without running any stage of the layout again.
``make views-rev2`` writes the same set for revision 2 into
``build/rev2/views`` from the final database of the ECO (section on
revision 2).

==================================  ===========================================================
File                                Content and origin
==================================  ===========================================================
``fairmont_sar.gds``                Merged layout of the final stage
``fairmont_sar.lef``                Abstract with the pins, the M9 supply straps and
                                    obstructions on every layer in use, written from the final
                                    database
``fairmont_sar_slow.lib``           Timing model at SS (0.63 V, 100 C), mode func
``fairmont_sar_fast.lib``           Timing model at FF (0.77 V, 0 C), mode func
``fairmont_sar_slow.clocks``,       Clock arrivals at the flops and SRAM clock pins with an
``fairmont_sar_fast.clocks``        ideal edge at the clock pin, from the model sessions
``fairmont_sar.v``                  Routed netlist of the final stage
``fairmont_sar.spef``               Parasitics of the final database
``fairmont_sar.func.sdc``,          Constraints of each mode for a plain OpenSTA-based timer
``fairmont_sar.shift.sdc``
``fairmont_sar.view.sdc``           The func constraints without the input driving cell, from
                                    which both timing models are written
``fairmont_sar_skew_schedule.rst``  Planned and built SRAM clock offsets
``manifest.txt``                    The build of the views and the SHA-256 of each file
==================================  ===========================================================

Every view names the build that wrote it. The SDC, LEF, Liberty and clock
files carry a header with the SHA-256 of the final database and the commit
of the checkout that built them, marked where tracked files differed from
that commit. A run name appears only where one was given to make
(``make signoff LAYOUT_RUN=R18``). GDS, netlist and SPEF are byte copies of
the final stage's files, and ``manifest.txt`` gives the same build line and
the digest of each view.

Each timing model is written in a session that loads its own corner alone,
because a model written with both corners loaded takes the slow
clock-to-output at the fast corner too. The driving cell is left out of the
model SDC, since the model would otherwise count it into every arc. The
arcs at the ports include the clock tree of the block, which the model also
gives as ``min_clock_tree_path`` and ``max_clock_tree_path`` tables over the
input slew at the clock pin. The top must therefore time the block with
propagated clocks. With an ideal clock the timer takes the tree out of the
arcs.

The kit has one set of extraction rules (the platform's
``rcx_patterns.rules``, read as model index 0), with no minimum or maximum
variant. The final stage extracts the single SPEF from the final database
after fill, and the same file serves both corners, read once for each.

The view SDCs differ from the project SDCs, which stay unchanged, in three
points. They name a fixed reference pin for each clock where the project
SDCs call a procedure of the sign-off installation, they propagate every
clock, and their header gives the build, the database checksum and the
arrivals that chose the reference pins. A script (``flow/views_sdc.tcl``)
writes them from the routed database in a session that loads both corners.
The final database of release 1.2 has the checksum 8567848c0e4774c2 in
R16, R17 and R18.

Pins
====

.. include:: integration_pins.rst

The abstract of R16 is the same file as those of R14, R12 and R9 (same
SHA-256), so no pin has moved since the release 1.0 views. The abstract of
R18 carries a build header, and without it has the same SHA-256 as R16's
(bb4a2d051fe9eae6). The pins of each
plane lie together, in plane order from west to east. The clock pin and
``rst_core_n`` lie between planes 1 and 2 at x = 258 um. Plane 2 spreads
over 273.8 to 397.9 um, with its receive pins mostly in the western part and
its transmit pins in the eastern part. ``make pin-table`` writes the tables
above again from the abstract.

The abstract blocks M1 to M9 over the whole outline, so the top routes no
signal over the block. The top's M9 supply mesh must meet the block's M9
straps at the positions above.

Clocks
======

Sources and Insertion
---------------------

The block has three clocks, listed below.

=========  ========  ===========================================  ==================
Clock      Period    Source and pin                               Mode
=========  ========  ===========================================  ==================
clk_core   0.909 ns  Line PLL through the top, mid-south          func
clk_reg    4.0 ns    Control fabric, west, asynchronous           func
clk_scan   10 ns     Tester, west, through a mux in each domain   shift
=========  ========  ===========================================  ==================

The clk_core insertion delays at the two corners are listed below, as
rising-edge arrivals at the 20,332 clk_core flops in ps, midway between early
and late. The first three columns come from the final report of R16, with
the BUFx4_ASAP7_75t_R driver of the port budgets at the clock pin. The
ideal-edge mean comes from the model sessions, and the latest late arrival
from the project's own clock-tree check, which includes the SRAM offsets and
is held to 350 ps.

======  =====  =====  =====  ==================  ===================
Corner  First  Mean   Last   Mean, ideal edge    Latest late arrival
======  =====  =====  =====  ==================  ===================
SS      288.8  305.0  332.3  293.7               344.4
FF      174.5  190.4  204.6  185.3               208.4
======  =====  =====  =====  ==================  ===================

A neighbour whose tree should match the block balances its flops to the
ideal-edge mean plus the delay that its own driver adds at the clk_core pin.
With an ideal edge the model sessions read the earliest and latest flop
arrival as 277.5 and 321.0 ps at SS, and 169.5 and 199.6 ps at FF. The
``min_clock_tree_path`` and ``max_clock_tree_path`` tables of the models
span more, 231.9 to 328.6 ps at SS and 147.1 to 203.7 ps at FF for a rising
edge at zero input slew. Which sinks and which delays set these table values
was not read.

The clk_reg tree reaches 90 flops. Their mean arrival is 179.3 ps at SS and
111.0 ps at FF with the driver, and 170.1 ps and 106.8 ps with an ideal edge.
In mode shift the clk_scan mean arrival is 442.0 ps at SS and 284.6 ps at
FF with the driver, measured with clk_core and clk_reg held at 0.

The latest late arrival of R16, 344.4 ps at SS, lies at
``g_rx[2].u_rx_plane.rx_data[50]`` and meets the 350 ps that the
specification allows with 5.6 ps to spare. The same check reads 39.5 ps of
skew among the flops at SS against the limit of 80 ps. A top that matches
the block's tree should take the mean, not the latest arrival.

SRAM Offsets
------------

The 13 SRAM clock pins are the only scheduled offsets. The five deskew SRAMs
are clocked 50 ps early at SS (27 ps planned at FF) against the mean flop
arrival, and the eight reassembly SRAMs at the mean, as summarized below
from the skew schedule that R16 wrote (``fairmont_sar_skew_schedule.rst``
among the views), in ps with the driver. The schedule names the paths that
need each offset.

==========  ======  ============  ==================  ====================
SRAMs       Corner  Plan          Built arrival       Advance built
==========  ======  ============  ==================  ====================
deskew      SS      50 early      249.6 to 254.9      50.2 to 55.4
deskew      FF      27 early      155.9 to 163.3      27.1 to 34.5
reassembly  SS      at the mean   297.7 to 309.3      -4.3 to 7.3
reassembly  FF      at the mean   185.4 to 193.1      -2.7 to 5.0
==========  ======  ============  ==================  ====================

The arrivals at the SRAM pins depend on the typical-only SRAM views through
their clock pin load and are estimates.

Port Budgets
============

The budgets below give the time outside the block for each port group. The
minimum input and output delays are 0.

====================  ======  ===========  ============  =======================
Ports                 Mode    Input delay  Output delay  Clock
====================  ======  ===========  ============  =======================
``cin_``, ``cout_``   func    364 ps       364 ps        clk_core (40%)
``ptx``, ``prx``      func    410 ps       410 ps        clk_core (45%)
``reg_``              func    2.0 ns       2.0 ns        clk_reg (50%)
All ports             shift   4.0 ns       4.0 ns        clk_scan (40%)
====================  ======  ===========  ============  =======================

Each input is assumed to be driven by a BUFx4_ASAP7_75t_R, and each output
to drive 5 fF. ``rst_core_n`` and ``rst_reg_n`` are bounded by a maximum
delay of 800 ps to their synchronizers instead. The scan ports carry a
budget only in mode shift.

The budgets count from the clock arrival at a reference flop of each clock,
which lies at the mean arrival of the clock's flops at both corners (within
2.0 ps for clk_core, 1.9 ps for clk_scan and 1.7 ps for clk_reg in R16), so
a top whose tree is balanced to that mean sees these budgets. The reference
flops of R16 are listed below with the spread of the flops that a budgeted
port reaches or is driven from, in ps at SS.

=========  ================================================  ======  ==============
Clock      Reference flop                                    Mean    Port flops
=========  ================================================  ======  ==============
clk_core   ``g_rx[2].u_rx_plane.entry[9][7]$_DFFE_PP_``      305.0   292.7 to 332.2
clk_reg    ``u_reg_bridge.u_core_ready_sync.meta$_DFF_P_``   179.3   177.4 to 181.2
clk_scan   ``g_rx[2].u_rx_plane.entry[9][7]$_DFFE_PP_``      442.0   428.1 to 469.2
=========  ================================================  ======  ==============

Port paths start and end at flops only. No port reaches an SRAM pin without
a flop between, so the port arcs do not rest on the SRAM views.

Resets
======

Both resets are active low and may be asserted and released asynchronously.
Each is synchronized by two flops in its own domain and then distributed as
a synchronous reset. The ports take their reset state within 8 cycles of
the domain clock after the reset falls, and leave it within 8 cycles after
it rises. Each reset must be held low for the minimum length below while its
clock runs.

============  ======================  ===================================================
Reset         Minimum                 Effect when asserted alone
============  ======================  ===================================================
rst_core_n    128 clk_core (116 ns)   All registers and counters return to their reset
                                      values and the cells inside the block are lost.
                                      ``cin_ready``, ``cout_valid``, ``ptxK_valid``,
                                      every ``_up`` and ``prxK_credit`` are low, the
                                      transmit credits are held at 0 and received beats
                                      are discarded. A register access waits for the
                                      core, and one under way ends with ``reg_rdata`` 0.
rst_reg_n     8 clk_reg (32 ns)       Only the clk_reg side of the register bridge is
                                      reset. ``reg_ack`` and ``reg_rdata`` are 0 and
                                      ``reg_req`` is ignored. The registers keep their
                                      values and traffic continues.
============  ======================  ===================================================

The core reset covers 2 x 48 + 4 + 3 + 2 = 105 cycles, in which both far ends
see ``_up`` fall and everything that they sent before has arrived and been
discarded. The fabric interface must hold the resets of the far ends of all
ten links to the same rule, at least 128 clk_core cycles, or a receiver can
grant its 32 slots again while the far transmitter still holds credits from
before. The port states in reset are given per port in the interface
specification (section on resets).

Link Rules
==========

The fabric interface must meet the conditions below on each plane and in
both directions for the credit protocol to stay consistent:

* the one-way latency between the two ends is at most 48 clk_core cycles, for
  data, credits and ``_up`` alike,
* ``_up`` and ``_credit`` of one direction have equal latency,
* the fabric may lose beats of a cell but never all four, and never adds a
  beat (revisions 3 and 4 count and free a cell that lost its first beat by
  this rule),
* the far end follows the same link protocol and the reset rule above.

Full rate on the receive side holds while the plane skew S and the credit
round trip R of the fabric interface, both in clk_core cycles, meet
S + R + 12 <= 128. At the longest round trip that the link rules allow,
2 x 48 + 13 = 109 cycles with this block as the far transmitter, full rate
holds to 7 cycles (6.4 ns) of skew. Larger skew, up to 116 ns, lowers the
rate without loss while ALIGN_TIMEOUT exceeds 28 + S cycles, which the reset
value of 192 does. Skew beyond the 48 cycles that the link rules allow needs
longer links, and then a core reset of at least twice the longest one-way
latency plus 9 cycles, at both ends.

Scan
====

The block has 16 scan chains, shifted by clk_scan at 100 MHz while
``scan_mode`` and ``scan_en`` are both high. Both must be tied low in mode
func, where every ``scan_out`` bit is low. The SRAMs are outside the chains.
The chains of R16 are listed below. Their lengths and inversions are those of
R14, R12 and R9. The order of the flops within them changed between R12 and
R14, and was not compared between R14 and R16. An inverted chain delivers at
``scan_out`` the complement of what entered at ``scan_in``, because the scan
flops have only an inverted output.

=========  ============  =============  =====  ===============  ========
Chain      Input         Output         Flops  Flops of         Inverted
=========  ============  =============  =====  ===============  ========
0          scan_in[0]    scan_out[0]    1,355  clk_core domain  yes
1          scan_in[1]    scan_out[1]    1,355  clk_core domain  yes
2          scan_in[2]    scan_out[2]    1,356  clk_core domain  no
3          scan_in[3]    scan_out[3]    1,355  clk_core domain  yes
4          scan_in[4]    scan_out[4]    1,356  clk_core domain  no
5          scan_in[5]    scan_out[5]    1,355  clk_core domain  yes
6          scan_in[6]    scan_out[6]    1,356  clk_core domain  no
7          scan_in[7]    scan_out[7]    1,355  clk_core domain  yes
8          scan_in[8]    scan_out[8]    1,356  clk_core domain  no
9          scan_in[9]    scan_out[9]    1,355  clk_core domain  yes
10         scan_in[10]   scan_out[10]   1,356  clk_core domain  no
11         scan_in[11]   scan_out[11]   1,355  clk_core domain  yes
12         scan_in[12]   scan_out[12]   1,356  clk_core domain  no
13         scan_in[13]   scan_out[13]   1,355  clk_core domain  yes
14         scan_in[14]   scan_out[14]   1,356  clk_core domain  no
15         scan_in[15]   scan_out[15]      90  clk_reg domain   no
=========  ============  =============  =====  ===============  ========

A full load of the longest chain takes 1,356 shift cycles, or 13.6 us. The
layout flow records the order of every chain, and the project's scan shift
simulation flushes every chain on the routed netlist, which it did without
error for all 16 chains of R16.

Power and IR Drop
=================

The sign-off run of R16 measured the static drop below, with the supply held
ideal at every point of the block's M9 straps. The drop of the top up to
those straps adds to it, so the top must keep its own share of the 3% per
rail within what the block leaves.

======  ================  ======  ================
Rail    Block drop        Limit   Left for the top
======  ================  ======  ================
VDD     1.95% (13.6 mV)   3%      1.05%
VSS     1.96% (13.7 mV)   3%      1.04%
======  ================  ======  ================

The worst VDD drop lies at the clock buffer ``clkbuf_2_0_0__045202_`` near
the middle of the strip, and the worst VSS drop at the input buffer
``input232`` by the north edge.

The power behind these figures comes from the workload run of the testbench
in mode func at TT. The power check of R16 passed with a total of 174.9 mW.
That total counts the SRAMs twice. The internal, switching and leakage power
in its report add up to 104.9 mW, of which 40.4 mW is the SRAMs' own Liberty
power, and the check adds the specified figures of 6 mW for each
fakeram7_64x256 and 5 mW for each fakeram_256x128, 70 mW in all, on top.
Its macro power of 110.4 mW is the sum of both. In R14 the IR check loaded
each SRAM with that sum as well, and R16 gives the same drop. With the
specified figures alone the total would be 134.5 mW. The power and the drop
are therefore pessimistic estimates.

Read-back of the Views
======================

``make views-readback`` reads the views in sessions that load neither the
layout tool nor the sign-off installation. It fails when a view can't be
read, a reference pin matches nothing or a path is unconstrained.

Top with the Block Model
------------------------

The script ``scripts/views_readback.tcl`` builds a small top in
``build/views_readback`` in OpenROAD from the abstract and one corner's
model. Every data pin of the block gets a top flop on its clock, which
drives a block input or captures a block output, and the scan pins stay
open. The top flops are clocked at the block's ideal-edge mean arrival of
that corner, as a top balanced to the block would clock them, with the
block's clock uncertainty and no derate. The abstract and the model agree
on all 2,844 signal pins.

The worst slacks of R16 are listed below in ps. A setup slack is the time
that the top may spend between its flop and the block pin beyond one flop's
clock-to-output. The two ignored address bits ``reg_addr[1:0]`` have no
check, and the resets only a setup check.

=====================  ====  =====  ========  =======  ========  =======
Ports                  Dir   Pins   SS setup  SS hold  FF setup  FF hold
=====================  ====  =====  ========  =======  ========  =======
``cin_``, ``cout_``    in    552    394.4     171.5    635.8     78.6
``cin_``, ``cout_``    out   520    508.0     92.9     695.3     29.3
``ptx``, ``prx``       in    825    379.9     158.3    624.9     79.1
``ptx``, ``prx``       out   825    454.4     113.5    649.5     50.1
``reg_``               in    50     3418.5    275.0    3664.5    131.6
``reg_``               out   33     3524.5    237.6    3715.6    104.6
``rst_core_n``         in    1      483.0     none     685.7     none
``rst_reg_n``          in    1      3439.6    none     3674.5    none
=====================  ====  =====  ========  =======  ========  =======

Both corners passed with all 2,807 connected pins timed. No port path
reaches an SRAM, so these figures do not rest on the SRAM views.

Constraints on the Routed Netlist
---------------------------------

The script ``scripts/views_sdc_check.tcl`` reads each view SDC in OpenSTA
with the routed netlist and the SPEF at both corners. The results of R16
are listed below in ps, beside the final report of the layout for mode func.

=====  ======  ========  =======  ==================================
Mode   Corner  Setup     Hold     Final report of the layout, R16
=====  ======  ========  =======  ==================================
func   SS      29.0      40.4     setup 28.6, hold 40.4
func   FF      237.8     16.1     hold 14.9
shift  SS      1782.8    40.4     not reported
shift  FF      3802.1    3.1      not reported
=====  ======  ========  =======  ==================================

Both SDCs load without the sign-off installation, every reference pin
matches one pin, and neither mode has an unconstrained endpoint. The check
judges these points and not the slack, so it would pass a negative slack as
well. On the same layout, sign-off's slack check, which passed, reads a
setup slack of 38.9 ps (func, SS) and a hold slack of 12.2 ps (shift, FF)
with its own extraction.

OpenSTA passes no rising edge through the ICGx1_ASAP7_75t_R clock gates when
their SE input is held at 1, which would leave every gated flop untimed in
mode shift. The shift view SDC therefore leaves ``scan_en`` free, unlike the
project's shift SDC. It then times the functional inputs of the flops in
mode shift as well, which the tester's shift never uses, and the paths from
the ``scan_en`` port to the SE pins of the flops.

A report of the worst hold ends on the views of R16 in OpenSTA shows every
end of mode shift meeting hold at both corners. The worst slack of each kind
of flop input at each corner is listed below in ps, with the end that sets
it at FF.

=====================  ====================================  =====  =====
Input                  Worst end at FF                       FF     SS
=====================  ====================================  =====  =====
SE, from ``scan_en``   ``g_rx[0].u_rx_plane.rx_data[68]``    3.1    52.8
D, functional          ``g_rx[1].u_rx_plane.rx_data[63]``    14.4   46.2
SI, scan chain         ``g_rx[2].u_rx_plane.even_beat[44]``  16.1   40.4
=====================  ====================================  =====  =====

The ``scan_en`` paths are the closest. In R12 the same end missed hold by
19.5 ps at FF, and 32 flops of plane 0 missed in all. The path of R16 runs
from the port through a hold buffer (HB1xp67_ASAP7_75t_R) and one
BUFx6f_ASAP7_75t_R, and counts from a minimum input delay of 0 at the
reference flop. A top that times mode shift with the view SDC must
therefore keep ``scan_en`` stable until that clk_scan edge, and has 3.1 ps
in hand at FF. The worst functional input is fed by ``prx1_data[63]``
through its input buffer and one hold buffer (HB3xp67_ASAP7_75t_R).

Revision 2
==========

Revision 2 is an ECO on the routed block of release 1.2. Its event counters
stop at 0xFFFF_FFFF and ID reads 0x5341_5202 (interface specification,
sections 8.2 and 8.3), and nothing else changes at the ports or registers.
``make rev2-layout`` applies ``eco/rev2/rev2.tcl`` to a copy of the frozen
routed block and writes GDS, DEF, netlist and SPEF to ``build/rev2/final``.
``make views-rev2`` writes revision 2's views from that database into
``build/rev2/views``, in the same sessions as release 1.2's, and ``make
views-readback-rev2`` reads them back. Figures in this section come from
run R18 (``make signoff`` on a fresh clone of d37503b), whose frozen block
is release 1.2's to the byte.

The script adds 684 cells beside the frozen logic, and its timing repair 3
more. Sign-off's frozen check found the ports, pins, pin order, outline,
clock tree and placement of release 1.2 unchanged, with no cell moved,
resized or removed. The new cells lie in the register file at the west end
(``runs/fairmont_sar_rev2_cells.png``). Every logic cone of an output port
and of a register outside the fourteen counters and two bits of the
bridge's read data is the frozen netlist's (``make rev2-cones-check``).

Views against Release 1.2
-------------------------

``make views-compare`` sets each of revision 2's views against release
1.2's (``scripts/compare_views.py``, report in
``build/rev2/views/compare.txt``). Comment lines, and with them the build
headers, are left out of the comparison. The result of R18 is listed below.

==================  ===========================================================  ==========
View                Revision 2 against release 1.2                               Read again
==================  ===========================================================  ==========
Abstract            Same outline, the same 2,846 pins with the same shapes,      no
                    the same obstructions on all 15 layers
Timing model, SS    1,555 of 5,616 arcs moved, port arcs by at most 1.37 ps;     yes
                    clk_core minimum period 880.35 to 887.50 ps; area
                    +63.54 um\ :sup:`2`; capacitance of five pins up to
                    +0.028 fF (``scan_en``)
Timing model, FF    1,555 of 5,616 arcs moved, by at most 0.57 ps; the same      yes
                    five pins
View SDCs           The same commands in all three files; the arrival table in   no
                    the header moves by at most 0.2 ps
Clock arrivals      SS: first clk_core flop +0.2 ps, clk_reg mean +0.1 ps; FF:   no
                    the same
Netlist             The same ports, 687 more instances, none removed or renamed  yes
SPEF, GDS           Differ with the new cells and the 1,690 nets routed again    yes
Skew schedule       Three entries move by 0.1 ps                                 no
==================  ===========================================================  ==========

The port arcs that move most are the clock-to-output arcs of plane 0's
transmit header and data pins and of ``reg_rdata[5]``, and the setup and
hold arcs of plane 0's receive data. Their logic is the frozen one, and they
lie at the west end of the block, where the new cells were placed and nets
were routed again. The timing models' minimum period of clk_core is the
period less the block's worst internal setup slack in the layout's own
timing (909 less 21.5 ps for revision 2, 909 less 28.6 ps for release 1.2),
which revision 2 has on counter 10's carry path. A top that times the block
by its models must read both Liberty files again, and one that times it
flat must read the netlist and SPEF again. Its LVS and DRC need the new GDS
and netlist. The abstract has the same content, the view SDCs the same
commands, and the clock arrivals move by 0.2 ps at most, so a top can keep
these from release 1.2. Revision 2's views
were read back alone (section on the read-back) and were not tried in a
top. Each GDS carries the time of its writing, so its digest differs from
run to run even where its database is the same.

The sign-off of revision 2 in run R18 read +32.0 ps of setup at SS, on
counter 10's carry path from its hit register, and +12.1 ps of hold in mode
shift at FF. The project's clock-tree check on its database gave a clk_core
insertion of 344.4 ps at SS, 39.5 ps of skew and SRAM offsets within 5.9 ps
of plan, as on release 1.2. Sign-off's equivalence check leaves two
registers of the receive CRC of plane 0 undecided on revision 2, outside
the ECO (``signoff/pending``), so revision 2 is not signed off.

Revision 6
==========

Revision 6 (release 6.0, ID 0x5341_5206) is the block that chip
integration takes, in two speed grades. Revision 3 mended two faults of
the plane links (interface specification, sections "Groups, Parity and
Idle Cells", "Malformed Cells" and "Synchronization"). Revisions 4 to 6
change rules of the aligner (sections "Synchronization", "Sequence
Windows" and "Release, Timeout and Down Marks"). Nothing else changes at
the ports or registers. The fabric interface must never add a beat to a
cell (section "Link Rules"). Both grades are laid out afresh from
revision 6's RTL in release 1.2's outline, with its pins in the same
places and order.
Their views are written by ``make GRADE=1100 views`` into
``build/grade_1100/views`` and by ``make GRADE=1200 views`` into
``build/grade_1200/views``, with the file names of release 1.2's, and a
top takes the whole set of one grade. The figures of this section come
from run R38, the release run of both grades. The other sections give
release 1.2's figures, which a top must not take for revision 6's.

``make GRADE=... views-compare`` sets each grade's views against release
1.2's and fails unless the abstract's outline and pins are equal. In R38
both abstracts are equal to release 1.2's: outline 524.07 x 131.76 um,
2,846 pins with the same layers, shapes and places, and 15 obstruction
shapes. Every other view differs, since each block is laid out anew. The
timing models change in every arc and in the input pins' capacitance, so
a top must read the grade's models and size its drivers to them.

The clk_core arrivals of the two grades are listed below, from the
project's clock-tree check on its own extraction, in ps.

=======  ======  =====  =====  =====  ====================
Grade    Corner  First  Mean   Last   Latest late arrival
=======  ======  =====  =====  =====  ====================
1.1 GHz  SS      283.0  298.4  322.1  346.1
1.1 GHz  FF      176.6  188.5  204.4  219.1
1.2 GHz  SS      270.9  287.7  311.5  335.1
1.2 GHz  FF      175.2  187.0  203.1  217.7
=======  ======  =====  =====  =====  ====================

A neighbour that balances to the block should take the mean arrival and
not the latest.

With ``scan_en`` left free, the shift view SDC misses hold at FF, by
20.0 ps in the 1.1 GHz grade and by 51.1 ps in the 1.2 GHz grade, and at
SS by 11.9 and 70.8 ps. In R33 and R34 the worst such path ran from
``scan_en`` to the SE pins of the register bridge's clk_reg registers.
R38's paths were not read. Sign-off holds ``scan_en`` at 1 in shift mode
and does not time these paths.

Sign-off's static drop is at most 2.22% per rail in the 1.1 GHz grade
(VDD, 2.21% on VSS) and 2.16% (VSS, 1.98% on VDD) in the 1.2 GHz grade,
which leaves 0.78% and 0.84% of the 3% to the top. Its power on the
workload is 176.7 mW and 193.3 mW, each SRAM counted twice as in release
1.2 (section on power and IR drop).

Speed Grade 1.2 GHz
===================

The 1.2 GHz grade, ``fairmont_sar_1200``, lays out revision 6's RTL
with clk_core at 0.833 ns (design specification, section "Speed Grade 1.2
GHz"). Its views, their comparison with release 1.2's and its clock
arrivals are given in section "Revision 6". Its constraints differ from the
1.1 GHz grade's in the clk_core period and setup uncertainty, the port
budgets (333.2 and 374.9 ps) and the crossing bounds (733 ps).

With ``scan_en`` left free, as the read-back leaves it, the shift view SDC
misses hold (figures in section "Revision 6"). In R33 that path ran from
``scan_en`` to the SE pins of the register bridge's clk_reg registers,
whose tester reference is a clk_core register, and in shift mode the
bridge's registers are clocked about 90 ps after it.
Sign-off holds ``scan_en`` at 1 in shift mode and does not time this path.
A top that times ``scan_en`` as it switches between shift and capture must
allow for it.

The grade takes less plane skew in ns than release 1.2, because its deskew
SRAMs hold the same 128 cycles of a shorter clock. A chip that chooses the
grade must budget the skew of its fabric links against the 1.2 GHz column
below, where R is the credit round trip of the fabric interface in cycles.

=====================================  ==========================  ==========================
Figure                                 1.1 GHz                     1.2 GHz
=====================================  ==========================  ==========================
Deskew window, 128 cycles              116.4 ns                    106.6 ns
Plane skew at full rate                105.4 ns less R x 0.909 ns  96.6 ns less R x 0.833 ns
Plane skew at full rate, R = 109       6.4 ns                      5.8 ns
One-way link latency, 48 cycles        43.6 ns                     40.0 ns
Core reset, 128 clk_core cycles        116.4 ns                    106.6 ns
Alignment timeout, reset value 192     174.5 ns                    159.9 ns
=====================================  ==========================  ==========================

The client and plane port budgets are 333.2 ps and 374.9 ps, 40% and 45% of
the period, and the resets are bounded by 733 ps to their synchronizers.
The register port, its 2.0 ns budgets, clk_reg and the register reset of 8
clk_reg cycles are unchanged. ALIGN_TIMEOUT counts clk_core cycles, and its
reset value and its rule (more than 28 + S cycles) are the same in both
grades. Software that sets the timeout from a time in ns must therefore
convert it with the grade's period of 0.833 ns.

The grade's static drop in sign-off, and the share of the 3% per rail that
it leaves to the top, are given in section "Revision 6".

Known Weaknesses and Open Items
===============================

The items below are open for the views of R16:

* The sign-off run of R16 passed without the release bars. A sign-off run
  with them was not made.
* Sign-off's worst hold is in mode shift at FF, 12.2 ps from
  ``u_reg_bridge.request_wdata[27]``, a flop of the clk_reg domain (chain
  15), to ``u_reg_bridge.acc_wdata[27]``, a flop of the clk_core domain
  (chain 0). Four of the five worst hold paths of that mode and corner are
  such paths from the request to the access registers of ``u_reg_bridge``,
  with 12.2 to 13.7 ps, and the fifth runs from the port ``prx0_data[49]``
  to ``g_rx[0].u_rx_plane.rx_data[49]`` with 13.6 ps. In mode func the
  register paths cross between asynchronous clocks and are not timed, but
  in mode shift both ends run on clk_scan. The launch clock reaches
  ``request_wdata[27]`` at 196.8 ps through the balance buffers of the
  clk_reg side, the capture clock reaches ``acc_wdata[27]`` at 305.2 ps
  through the clk_core tree, and two hold buffers cover the difference.
  OpenSTA reads 21.5 ps on the same path with the view SDC and the SPEF of
  the views.
* In mode shift the view SDC of R16 shows ``scan_en`` meeting hold at the SE
  pins of plane 0 with 3.1 ps at FF, where R12 missed by 19.5 ps (section on
  the read-back). The project's own read-back does not judge slack, so it
  would pass a miss here too.
* With a silent plane beside a lasting erasure, full rate holds only while
  S + R + 12 + L <= 128 cycles, where L is the silent plane's lag bound
  (interface specification, and ``doc/design_review.rst``, AR-1).
* The SRAM views are typical-only and derated by 10%. The SRAM read paths,
  the SRAM clock arrivals, the power and the IR drop are estimates. The
  power check and the IR check count each SRAM at its Liberty power plus its
  specified figure (section on power and IR drop).
* Timers disagree by up to 10.3 ps on the same layout. The SS setup slack
  is 28.6 ps in the layout tool's final report, 29.0 ps in OpenSTA on the
  same SPEF and 38.9 ps in the sign-off run with its own extraction. The FF
  hold slack in mode func is 14.9, 16.1 and 15.5 ps in the same three, and
  the worst FF hold path of mode shift has 21.5 ps in OpenSTA and 12.2 ps in
  sign-off. The SS mean clk_core arrival is 305.0 ps in the final report
  and 295.4 ps in the project's clock-tree check, which extracts afresh in
  OpenROAD. A top should keep a few ps of margin when it matches the
  insertion.
* The project's shift SDC times clk_core and clk_reg as tester inputs. The
  layout tool carries their input delay through the clock muxes into the
  clk_scan tree, so the view SDC measures clk_scan with both held at 0.
  Holding them at 0 in the project SDC is a change for its own review.
* The timing models cover mode func only. The layout tool leaves out path
  exceptions with ``-through`` or ``-to`` when it writes them, so the models
  may be tighter than the block on internal paths.
* The abstract blocks M9 over the whole outline around the supply straps.
  Whether a top router can join the straps through that obstruction was not
  tried.
* The block is larger than estimated. The synthesis of R16 gives 69,163
  cells and the final layout 87,633 standard cells at 32 flows, against an
  estimate of 50,000 cells.
