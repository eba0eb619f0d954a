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

Every figure below comes from the routed run R9, the release run of commit
cac1d61, unless another source is named. The block is not signed off,
because one slew item of the sign-off run and the clk_core insertion miss
their limits (section on open items). Figures that rest on the typical-only
SRAM views are marked as estimates.

Hand-off Views
==============

``make views`` writes the views below into ``build/views`` from the final
database of the layout, without running any stage of the layout again.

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
==================================  ===========================================================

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
clock, and their header gives the run, the database checksum and the
arrivals that chose the reference pins. A script (``flow/views_sdc.tcl``)
writes them from the routed database in a session that loads both corners.

Pins
====

.. include:: integration_pins.rst

The abstract of R12 is the same file as that of R9 (same SHA-256), so no
pin has moved since the release 1.0 views. The pins of each plane lie
together, in plane order from west to east. The clock pin and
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
and late. The first three columns come from the final report of R9, with
the BUFx4_ASAP7_75t_R driver of the port budgets at the clock pin. The
ideal-edge mean comes from the model sessions, and the latest late arrival
from the project's own clock-tree check, which includes the SRAM offsets and
is held to 350 ps.

======  =====  =====  =====  ==================  ===================
Corner  First  Mean   Last   Mean, ideal edge    Latest late arrival
======  =====  =====  =====  ==================  ===================
SS      287.2  310.6  342.6  299.4               358.2
FF      172.5  192.5  217.6  187.4               223.8
======  =====  =====  =====  ==================  ===================

A neighbour whose tree should match the block balances its flops to the
ideal-edge mean plus the delay that its own driver adds at the clk_core pin.
The models give the earliest and latest sink arrival as tables over the input
slew at the clock pin. At an
ideal edge these are 276.0 and 331.4 ps at SS, and 167.4 and 212.6 ps at FF.

The clk_reg tree reaches 90 flops. Their mean arrival is 192.3 ps at SS and
119.8 ps at FF with the driver, and 183.1 ps and 115.5 ps with an ideal edge.
In mode shift the clk_scan mean arrival is 467.1 ps at SS and 307.1 ps at
FF with the driver, measured with clk_core and clk_reg held at 0.

The latest late arrival of R9, 358.2 ps at SS, is over the 350 ps that the
specification allows, at ``g_tx[2].u_tx_plane.link_data[9]``. A top that
matches the block's tree should take the mean, not the latest arrival.

SRAM Offsets
------------

The 13 SRAM clock pins are the only scheduled offsets. The five deskew SRAMs
are clocked 50 ps early at SS (27 ps planned at FF) against the mean flop
arrival, and the eight reassembly SRAMs at the mean, as summarized below
from the skew schedule (``runs/fairmont_sar_skew_schedule.rst``), in ps
with the driver. The schedule names the paths that need each offset.

==========  ======  ============  ==================  ====================
SRAMs       Corner  Plan          Built arrival       Advance built
==========  ======  ============  ==================  ====================
deskew      SS      50 early      254.2 to 261.0      49.6 to 56.3
deskew      FF      27 early      155.5 to 163.9      28.5 to 36.9
reassembly  SS      at the mean   303.7 to 316.1      -5.6 to 6.9
reassembly  FF      at the mean   191.2 to 199.5      -7.0 to 1.2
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
which lies at the mean arrival of the clock's flops at both corners, so a
top whose tree is balanced to that mean sees exactly these budgets. The
reference flops of R9 are listed below with the spread of the flops that a
budgeted port reaches or is driven from, in ps at SS.

=========  ==============================================  =========  ================
Clock      Reference flop                                  Mean       Port flops
=========  ==============================================  =========  ================
clk_core   ``g_tx[4].u_tx_plane.beat_part[16]$_DFFE_PP_``     310.6      287.2 to 342.6
clk_reg    ``u_reg_bridge.request$_DFFE_PP_``                 192.3      188.2 to 194.8
clk_scan   ``g_tx[3].u_tx_plane.beat_part[22]$_DFFE_PP_``     467.1      443.7 to 499.1
=========  ==============================================  =========  ================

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
* the far end follows the same link protocol and the reset rule above.

Full rate on the receive side holds while the plane skew S and the credit
round trip R of the fabric interface, both in clk_core cycles, meet
S + R + 12 <= 128. Larger skew, up to 116 ns, lowers the rate without loss
while ALIGN_TIMEOUT exceeds 28 + S cycles, which the reset value of 192 does.

Scan
====

The block has 16 scan chains, shifted by clk_scan at 100 MHz while
``scan_mode`` and ``scan_en`` are both high. Both must be tied low in mode
func, where every ``scan_out`` bit is low. The SRAMs are outside the chains.
The chains of R9 are listed below. An inverted chain delivers at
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
simulation flushes every chain on the routed netlist.

Power and IR Drop
=================

The sign-off run of R9 measured the static drop below, with the supply held
ideal at every point of the block's M9 straps. The drop of the top up to
those straps adds to it, so the top must keep its own share of the 3% per
rail within what the block leaves.

======  ================  ======  ================
Rail    Block drop        Limit   Left for the top
======  ================  ======  ================
VDD     1.71% (12.0 mV)   3%      1.29%
VSS     1.95% (13.6 mV)   3%      1.05%
======  ================  ======  ================

The power behind these figures is 174.8 mW at TT for the workload run of the
testbench in mode func. The SRAMs enter with their specified figures of 6 mW
for each fakeram7_64x256 and 5 mW for each fakeram_256x128, 70 mW in all,
so the power and the drop are estimates.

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

The worst slacks of R9 are listed below in ps. A setup slack is the time
that the top may spend between its flop and the block pin beyond one flop's
clock-to-output. The two ignored address bits ``reg_addr[1:0]`` have no
check, and the resets only a setup check.

=====================  ====  =====  ========  =======  ========  =======
Ports                  Dir   Pins   SS setup  SS hold  FF setup  FF hold
=====================  ====  =====  ========  =======  ========  =======
``cin_``, ``cout_``    in    552    332.9     202.1    597.2     95.1
``cin_``, ``cout_``    out   520    525.8     78.7     689.4     20.4
``ptx``, ``prx``       in    825    388.8     175.5    635.4     83.3
``ptx``, ``prx``       out   825    467.5     119.7    638.5     53.9
``reg_``               in    50     3158.5    392.3    3550.6    183.9
``reg_``               out   33     3366.5    367.3    3642.9    171.3
``rst_core_n``         in    1      479.3     none     687.1     none
``rst_reg_n``          in    1      3183.9    none     3562.0    none
=====================  ====  =====  ========  =======  ========  =======

Both corners passed with all 2,807 connected pins timed. No port path
reaches an SRAM, so these figures do not rest on the SRAM views.

Constraints on the Routed Netlist
---------------------------------

The script ``scripts/views_sdc_check.tcl`` reads each view SDC in OpenSTA
with the routed netlist and the SPEF at both corners. The results of R9 are
listed below in ps, beside the final report of the layout for mode func.

=====  ======  ========  =======  ==================================
Mode   Corner  Setup     Hold     Final report of the layout, R9
=====  ======  ========  =======  ==================================
func   SS      13.5      45.2     setup 8.0, hold 45.2
func   FF      222.8     18.1     hold 16.8
shift  SS      2025.7    45.2     not reported
shift  FF      3875.0    13.3     not reported
=====  ======  ========  =======  ==================================

Both SDCs load without the sign-off installation, and every reference pin
matches one pin. Both modes pass with no unconstrained endpoint. Sign-off's
own extraction gave +19.0 ps of setup and +14.1 ps of hold on the same
layout.

OpenSTA passes no rising edge through the ICGx1_ASAP7_75t_R clock gates when
their SE input is held at 1, which would leave every gated flop untimed in
mode shift. The shift view SDC therefore leaves ``scan_en`` free, unlike the
project's shift SDC. It then times the functional inputs of the flops in
mode shift as well, which the tester's shift never uses, and the hold
figures of mode shift above include those paths.

Known Weaknesses and Open Items
===============================

The items below were open at the release of the R9 views:

* The block is not signed off. One buffer input has 344.1 ps of slew at SS
  in sign-off's extraction, against 320 ps, and the clk_core insertion is
  358.2 ps late at SS against 350 ps (``signoff/pending``).
* With a silent plane beside a lasting erasure, full rate holds only while
  S + R + 12 + L <= 128 cycles, where L is the silent plane's lag bound
  (interface specification, and ``doc/design_review.rst``, AR-1).
* The SRAM views are typical-only and derated by 10%. The SRAM read paths,
  the SRAM clock arrivals, the power and the IR drop are estimates.
* Timers disagree by a few ps on the same layout. The SS setup slack is
  8.0 ps in the layout tool's final report, 13.5 ps in OpenSTA on the same
  SPEF and 19.0 ps in the sign-off run with its own extraction, and the SS
  mean clk_core arrival is 310.6 ps in the final report and 298.7 ps in the
  project's clock-tree check, which extracts afresh in OpenROAD. A top should
  keep a few ps of margin when it matches the insertion.
* The shift view SDC leaves ``scan_en`` free (previous section), so a top
  that times mode shift with it sees the functional paths too.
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
* The block is larger than estimated, 69,150 synthesized cells and 95,401
  placed standard cells at 32 flows against an estimate of 50,000 cells.
