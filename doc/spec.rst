..
   ----------------------------------------------------------------------------
   spec.rst : design specification of the block
   ----------------------------------------------------------------------------

===================================
Fairmont-SAR Design Specification
===================================

.. sectnum::

Function
========

Fairmont-SAR is the fabric segmentation and reassembly block of the OTN switch
chip. The chip carries twelve copies, one per 400G client group, each placed
between the ODU mapper and the fabric interface. In the transmit direction the
block takes one 64-byte cell per cycle from the mapper, forms parity groups of
four cells and sends each group over five 128-bit credit links, one cell per
data plane and their XOR on plane 4. In the receive direction it checks the
cells of the five planes, deskews them in one SRAM per plane, aligns groups by
sequence number, rebuilds a single erased cell and queues the cells per flow
before returning them to the mapper. Both directions carry one cell per cycle
at 1.1 GHz, or 563 Gb/s, which carries ODUC4 with cell overhead and 25% fabric
speedup.

The block is hardened flat in the ASAP7 PDK as one level, ``fairmont_sar``,
with 68,250 standard cells at 32 flows and 13 SRAMs. Its ports, protocols and registers are
specified in the interface specification. The link, credit and
alignment protocol was model-checked before the RTL was written, and the
models, their results and what they leave out are described in
:doc:`Protocol model <protocol_model>`.

Block Diagram
=============

On the transmit side, ``sar_ingress`` registers the ``cin`` port, assigns each
cell its position in the group and the group sequence, closes sparse groups
with idle cells and reserves a credit on each active plane at the start of a
group. A registered cell bus of 512 bits runs from it along the strip to the
five ``sar_tx_plane`` units. Each of these holds one cell, computes its check
in four 128-bit steps, sends it as four beats and keeps the credit count of
its link. Plane 4 adds a parity accumulator that collects the XOR of the four
cells.

On the receive side, each ``sar_rx_plane`` registers its link, checks the
cell, assembles two 256-bit words per cell and writes them into its deskew
SRAM, and keeps a 32-entry header queue and the credit return. ``sar_align``
compares the five queue heads with the expected sequence, runs the timeout and
decides the erasures. ``sar_rebuild`` reads a released group in two halves,
restores an erased cell by XOR and hands one cell per cycle to ``sar_reasm``.
That unit holds the eight reassembly SRAMs in two banks, the per-flow
contexts, the egress scheduler and the bypass, and ``sar_egress`` drives the
``cout`` port.

The register port enters through ``sar_reg_bridge``, which carries each
four-phase access from clk_reg into the clk_core domain, where ``sar_regs``
holds the masks, the timeout and the counters. The SRAMs, clock gates, clock
muxes and synchronizers sit behind the wrappers ``sar_sram_deskew``,
``sar_sram_reasm``, ``sar_clock_gate``, ``sar_clock_mux`` and ``sar_sync``.

Units
=====

The units are listed below with the flops and cells that the plan estimated
at 40 flows and those measured at 32 flows, the number the block is built
with. Cells are standard cells, and the SRAMs are counted in `Memories`_.

The measured figures come from synthesis run S32 (``make unit-sizes``, commit
d6e3f73, whose RTL is that of 2b7a6e3 as in run R7). It uses the project's
synthesis script and layout settings (``tools/synth.tcl``,
``flow/config.mk``): LVT and RVT cells at the slow corner, the functional
constraints, and every RTL register kept as its own flop at its own
polarity. The flat netlist keeps unit names on flops only, so S32 builds the
block a second time with every module kept in place within the ports of its
RTL, and the cells are counted per unit in that netlist. The flat netlist,
which the layout takes, is the last row. It has the inputs and the 68,250
cells of run R7's synthesis, and it is 1,050 cells smaller because synthesis
shares logic across unit borders there and drops the two unread address
bits of the bridge.

================================  ===============  ============  ========  ========  ==========
Unit                              Flops, plan      Cells, plan   Flops     Cells     Inverters
================================  ===============  ============  ========  ========  ==========
``sar_ingress``                   600              1,000         1,071     2,221     564
``sar_tx_plane`` x 5              5 x 1,100 + 512  12,500        6,942     18,898    4,656
``sar_rx_plane`` x 5              5 x 1,300        19,500        5,290     22,059    5,456
``sar_align``                     100              500           96        1,590     315
``sar_rebuild``                   3,100            6,100         3,189     8,400     415
``sar_reasm``                     2,700            7,200         1,955     9,792     2,547
``sar_egress``                    560              1,200         1,041     2,615     1,042
``sar_reg_bridge``, ``sar_regs``  500              2,000         730       3,705     1,109
Clocking and test                 --               --            6         20        10
Total, units kept                 about 20,000     about 50,000  20,320    69,300    16,114
Flat netlist                                                     20,316    68,250    16,313
================================  ===============  ============  ========  ========  ==========

The aligner rule for doubtful planes, added after run R7, adds 91 flops to
``sar_align`` (lag bounds, queue depth, group age and hold) and 3 to each
``sar_rx_plane`` (guess and its settling). Synthesis of that RTL alone gave
69,163 cells and 20,422 registers, against 68,263 and 20,316 for the RTL of
2b7a6e3. Timed without wires at the slow corner, the paths into the expected
sequence and the pops kept their slack (121 and 127 ps, against 95 and 92 ps
before), so the new state adds no logic to the compare.

Transmit planes 0 to 3 have 1,284 or 1,285 flops and 3,326 to 3,434 cells
each, and plane 4 has 1,803 flops and 5,367 cells. Each receive plane has
1,058 flops and 4,370 to 4,434 cells. Clocking and test holds the two clock
muxes, the two reset synchronizers and the first registers of the reset
trees. The scan swap after the floorplan replaces flops one for one, and the
scan port gates are added in the layout, so scan adds no cells here.

Size Against the Estimate
-------------------------

The plan had the flops nearly right (20,316 against about 20,000) but not
the cells. At the planned 40 flows the block has 70,103 cells, 40% over the
estimate. Most of the difference is inverters. The only flops that the
layout settings leave are DFFHQN cells, because every flop needs a scan twin,
and these have an inverted output alone. Synthesis keeps each register at
its RTL polarity so that the scan swap, the crossing checks and equivalence
find it, so most flops get an inverter. In the flat netlist at 32 flows
16,313 cells (24%) are inverters, 11,834 of them driven straight by a flop
output. Without the inverters the block at 40 flows has 53,455 cells, 7%
over the estimate.

The units grew for these reasons, read from the netlist.

* ``sar_ingress`` and ``sar_egress`` each hold two full cells (port register
  and cell bus register, and port register and skid buffer), 1,071 and
  1,041 flops against 600 and 560. Their cells are nearly all storage, a
  flop, an inverter and a gate per bit (512 NOR2 in ``sar_ingress``, 518
  AO32 in ``sar_egress``).
* Each transmit plane holds the cell twice (1,024 flops, the cell register
  and the send buffer) besides its 128-bit link register, and plane 4 adds
  its 518-bit parity accumulator. The check and the beat selection bring the
  rest of the 3,300 to 3,400 cells of a data plane.
* The receive planes have fewer flops than planned (1,058 against 1,300, of
  which 544 form the 32-entry header queue), but more cells, for the read of
  the queue head, the check and the load muxes of the beat registers.
* ``sar_align`` has the planned 96 flops, but its head compares, its
  searches for the far and oldest heads and its timeout take 1,590 cells.
* ``sar_rebuild`` has about the planned flops (3,189 against 3,100) and few
  inverters, and its XOR rebuild with the erasure masks takes the other
  5,211 cells.
* ``sar_reasm`` holds 1,024 flops of read data in the eight SRAM wrappers
  (392 cells each) and 28 flops per flow context. The scheduler and the
  context reads select among all flows each cycle, which sets most of its
  cells and makes it the unit that grows with NUM_FLOWS.
* ``sar_reg_bridge`` and ``sar_regs`` hold 730 flops, 448 of them in the 14
  counters of 32 bits, and 3,705 cells against 2,000.

Size Against NUM_FLOWS
----------------------

The block was synthesized at each end of the accepted range and at the
planned value, as listed below (runs S32, S40 and S48, the same settings
with NUM_FLOWS set). Cells, flops, inverters and cell area are those of the
flat netlist before the scan swap, and the ``sar_reasm`` columns those of
the run with the units kept.

=====  ================  ======  ======  =========  ===================  ===============  ===============
Flows  Entries per flow  Cells   Flops   Inverters  Area (um\ :sup:`2`)  sar_reasm cells  sar_reasm flops
=====  ================  ======  ======  =========  ===================  ===============  ===============
32     8                 68,250  20,316  16,313     10,798.8             9,792            1,955
40     6                 70,103  20,540  16,648     11,032.2             12,091           2,179
48     5                 71,511  20,668  17,295     11,173.9             13,195           2,307
=====  ================  ======  ======  =========  ===================  ===============  ===============

The block exceeds the estimate at every value, so it is built with 32 flows,
the nearest. At 40 and 48 flows each context owns 6 or 5 entries, and 16
entries of each bank stay unused.

Pipeline and Latency
====================

The receive path is planned as listed below, from the cycle in which the last
beat of the latest plane of a group is at its port. The plane units write
their SRAMs on even cycles and the aligner reads on odd cycles, so the first
read can wait one cycle.

=========  =====================================================================
Cycle      Step
=========  =====================================================================
0          Last beat captured in the receive port register
1          Check complete, header queue entry visible
2          Aligner compares the five heads and registers its decision
3 or 4     Heads popped, word 0 of the five slots read
5 or 6     Word 1 of the five slots read, word 0 rebuilt
6 or 7     Word 1 captured in the rebuild register
7 or 8     First cell passed to the reassembly bypass
8 or 9     ``cout_valid`` rises
=========  =====================================================================

The pipeline counts 9 cycles at most against the limit of 11.

Memories
========

The block contains 13 SRAM macros of two kinds, listed below.

===========  =================  ============  =====  ===============  ====================
Use          Macro              Words x bits  Count  Size (um)        Wrapper
===========  =================  ============  =====  ===============  ====================
Deskew       fakeram7_64x256    64 x 256      5      33.25 x 46.8     ``sar_sram_deskew``
Reassembly   fakeram_256x128    256 x 128     8      16.72 x 84.0     ``sar_sram_reasm``
===========  =================  ============  =====  ===============  ====================

Each deskew SRAM holds 32 cells as two words per slot, beats 0 and 1 in word 0
and beats 2 and 3 in word 1. A plane writes 2 words in 4 cycles on even
cycles, and the aligner reads the 2 words of a group in 4 cycles on odd
cycles. This is the full bandwidth of the macro, which leaves no spare cycle.

The reassembly SRAMs form two banks of four macros, and each bank entry holds
one 512-bit cell. Each cycle one bank is written and the other may be read. A
flow owns floor(256 / NUM_FLOWS) entries in each bank, which is 8 at 32 flows
and uses all 256 entries.

The wrappers hold the read data until the next read, gate ``ce_in`` low in
scan mode and give the testbench its model. The read is synchronous, with data
after the clock edge of the read. The kit ships no model for fakeram7_64x256,
and its model of fakeram_256x128 ORs writes, so the project keeps its
own behavioral model of each macro, named as the macro, for simulation. Both
Liberty views are typical-only. The constraints derate them by 10%, and every
timing figure that rests on them is an estimate.

Clocks, Modes and Resets
========================

Clocks
------

The block has three clocks, named as below in the constraints and the limits.

=========  ========  ========================  ==========================  ===========  ===========
Clock      Period    Source                    Domain                      Setup        Hold
                                                                           uncertainty  uncertainty
=========  ========  ========================  ==========================  ===========  ===========
clk_core   0.909 ns  Line PLL through the      All but the register port   27.3 ps      8 ps
                     top, mid-south pin
clk_reg    4.0 ns    Control fabric, west      Register port and the       120 ps       8 ps
                     pin, asynchronous         clk_reg side of the bridge
clk_scan   10 ns     Tester, shift only        All flops in mode shift     300 ps       8 ps
=========  ========  ========================  ==========================  ===========  ===========

Uncertainty and Derates
-----------------------

The setup uncertainty is 3% of each period, rounded up to 0.1 ps (3% of
909 ps is 27.27 ps), and the hold uncertainty is 8 ps on every clock. Both
constraint files add the derates below to every corner. The derates apply
to delays, so the setup and hold times of flops and SRAMs are not derated.

==========================  ==============  =======================================================
Derate                      Late / early    Applies to
==========================  ==============  =======================================================
On-chip variation           1.05 / 0.95     Every cell and net delay, data and clock paths
Typical-only SRAM views     1.10 / 0.90     Cell delays of fakeram7_64x256 and fakeram_256x128
==========================  ==============  =======================================================

Their cost is derived below with the mean clk_core register arrival of run
R7, 308.7 ps at SS and 195.3 ps at FF.

::

    core cycle for logic     909 - 27.3                    = 881.7 ps
    nominal data delay       881.7 / 1.05                  = 839.7 ps
    clock branches, SS       0.05 x (308.7 + 308.7)        = 30.9 ps at most
    clock branches, FF hold  0.05 x (195.3 + 195.3)        = 19.5 ps at most
    SRAM clock to output     218 x 1.10 late, 218 x 0.90   = 239.8 ps, 196.2 ps early

The clock figures hold for a launch and a capture register whose clock
paths part at the root. The timer removes the pessimism of the common part,
so registers on one branch of the tree lose much less.

Port Budgets
------------

The port delays are the specification's share of the period outside the
block, rounded up to the next picosecond, and are counted from the mean
clock arrival of the block's registers. The block keeps the rest less the
setup uncertainty, as listed below.

======================  ========  =====  ========  ==========  =====================
Ports                   Clock     Share  Outside   Inside      Inside, nominal
======================  ========  =====  ========  ==========  =====================
``cin_``, ``cout_``     clk_core  40%    364 ps    517.7 ps    493.0 ps
``ptx*``, ``prx*``      clk_core  45%    410 ps    471.7 ps    449.2 ps
``reg_``                clk_reg   50%    2.0 ns    1,880 ps    1,790 ps
Every port, shift       clk_scan  40%    4.0 ns    5,700 ps    5,429 ps
======================  ========  =====  ========  ==========  =====================

The inside figure is ``period - outside - setup uncertainty`` (for the client
ports 909 - 364 - 27.3), and the nominal one divides it by the 1.05 late
derate. It covers the wire from the pin to the port register and the
register's setup time, or the register's clock to output and the wire to the
pin. A port register's own offset from the mean arrival also comes out of
it. Sign-off holds that offset to 5% of the period (45.5 ps), and run R7
measured 15.6 ps.

The minimum port delays are 0, so the hold of a port register is met by the
wire inside the block alone, against the flop's hold time, 8 ps and the
register's offset. The flow repairs the registers behind input ports against
15 ps more (``PORT_HOLD_MARGIN``), because shift mode clocks them through
the scan clock line, whose derates widen their offset.

Modes
-----

Two modes are constrained, as listed below.

======  =========  =======  ======================================================
Mode    scan_mode  scan_en  Clocks
======  =========  =======  ======================================================
func    0          0        clk_core and clk_reg
shift   1          1        clk_scan, selected by ``sar_clock_mux`` in each domain
======  =========  =======  ======================================================

Crossings
---------

The only crossings between clk_core and clk_reg are in the register bridge and
the reset synchronizers:

* the request from clk_reg into clk_core, through a 2-stage ``sar_sync``,
* the acknowledge from clk_core into clk_reg, through a 2-stage ``sar_sync``,
* the address, write data and write flag, which are stable while the request
  is high and are taken in clk_core after the synchronized request,
* the read data, captured in clk_reg from a core-side holding register that is
  stable while the acknowledge is high,
* the core-ready flag into clk_reg, through a 2-stage ``sar_sync``,
* ``rst_core_n`` and ``rst_reg_n``, each through a 2-stage ``sar_sync`` in its
  own domain.

Resets
------

Each reset input is synchronized in its domain, registered once at the top
and registered once more inside each unit as the unit reset. All flops have
synchronous resets, and there are no asynchronous ones. The effect of each
reset at the ports and the minimum lengths, 128 clk_core cycles and 8 clk_reg
cycles, are specified in section 9 of the interface specification.

Timing Exceptions
=================

The two constraint files hold the exceptions below, and no others: there is
no multicycle path, minimum delay, clock group or disabled arc. Because no
clock groups are declared, a path between clk_core and clk_reg that E5 to E8
do not name is timed as a path within one clock, so an unlisted crossing
shows as a failing path and is never hidden. Shift mode times the bridge
paths as one clock, since both domains then run on clk_scan. A false or
multicycle path within one clock needs a proof or a testbench assertion.

.. list-table::
   :header-rows: 1
   :widths: 5 7 24 30 34

   * - No.
     - Mode
     - Constraint and paths
     - Reason
     - Proof or assertion
   * - E1
     - func
     - Case analysis 0 on ``scan_mode`` and ``scan_en``
     - Functional mode: the clock muxes pass the functional clocks, the
       flops take D, and the clock gates follow their enables.
     - None needed, a mode setting. Shift mode (E9) times the other value.
   * - E2
     - func
     - Case analysis 0 on ``clk_scan``
     - The tester clock is idle in functional mode, so its pin is a constant
       and not an unclocked input.
     - None needed, a mode setting.
   * - E3
     - func
     - Maximum delay 800 ps, clock latency ignored, from ``rst_core_n`` and
       ``rst_reg_n`` to the first stage of their synchronizers
     - The pins are asynchronous. The wire to each first stage is held
       under one core period. The input delays of 0 only tie each pin to its
       domain.
     - None needed. The bound is tighter than the one-cycle check that it
       replaces.
   * - E4
     - func
     - Hold false path from ``rst_core_n`` and ``rst_reg_n``
     - An asynchronous pin has no hold relation to its synchronizer, whose
       second stage resolves a first stage that goes metastable.
     - The resets run places both edges of each reset at drawn phases and
       within 3 ps of a rising edge. Assertions ``core_up_follows_reset``,
       ``core_closed_in_reset``, ``reg_closed_in_reset`` and
       ``reg_ack_held_until_reset`` hold the ports to the synchronized reset,
       at the fifth rising edge from the one that catches the pin. For a
       change within 20 ps of an edge, that edge or the next may catch it.
       The release of ``rst_reg_n`` is seen at the ports only through
       the first access after it.
   * - E5
     - func
     - Maximum delay 800 ps, clock latency ignored, from clk_reg to
       ``u_reg_bridge.u_request_sync.meta`` and from clk_core to
       ``u_reg_bridge.u_acknowledge_sync.meta`` and
       ``u_reg_bridge.u_core_ready_sync.meta``
     - The request, acknowledge and core-ready flags cross between
       asynchronous clocks into two-stage synchronizers, and are bounded like
       a reset input.
     - Between clocks, so the rule asks for none. Sign-off's crossing check
       found the synchronizer structure in run R7.
   * - E6
     - func
     - Hold false path on the paths of E5
     - Unrelated clocks have no hold relation. The scan path into each
       first stage keeps its hold check.
     - As E5.
   * - E7
     - func
     - Maximum delay 800 ps, clock latency ignored, from
       ``u_reg_bridge.request_write``, ``request_addr`` and
       ``request_wdata`` to clk_core, and from ``u_reg_bridge.hold_data``
       to clk_reg
     - The data are loaded at the edge that raises their flag and held until
       the handshake ends. The far side takes them after two synchronizer
       stages, at least 2 x 909 ps later on the core side and 2 x 4 ns on the
       register side, so 800 ps leaves them settled.
     - Between clocks, so the rule asks for none. Sign-off's crossing check
       found the qualified structure in run R7, but it does not judge data
       stability, and no testbench assertion checks that the data hold still
       while the far side takes them. The registers and resets runs check
       every access at a random clk_reg phase, in RTL simulation only.
   * - E8
     - func
     - Hold false path on the paths of E7
     - Held data have no hold relation to the far clock.
     - As E7.
   * - E9
     - shift
     - Case analysis 1 on ``scan_mode`` and ``scan_en``
     - Shift mode: both clock muxes pass clk_scan, every clock gate is held
       open and every scan flop takes SI.
     - None needed, a mode setting.

The flow adds three settings of its own that sign-off never reads, since
sign-off takes the two constraint files as they are. The clock tree repair
frees ``scan_en`` and adds the 15 ps hold margin of the port registers,
which makes the repair stricter. The shift round of the ECO holds the
``clk_core`` and ``clk_reg`` pins at 0, which removes the clock gating
checks that the timer infers at the clock muxes and that sign-off does not
time.

The sign-off configuration declares the crossings and exceptions below. The
locked limits declare none.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Entry
     - Names
     - Reason given, and constraint
   * - Crossing, reset scheme, mode func
     - ``rst_core_n``, ``rst_reg_n``
     - Outside pins, each synchronized by two flops in its own domain (E3, E4)
   * - Crossing, synchronizer scheme
     - ``u_reg_bridge.request``, ``acknowledge``, ``core_ready``
     - Four-phase request and acknowledge levels, and the core-ready flag
       (E5, E6)
   * - Crossing, qualified scheme
     - ``u_reg_bridge.request_write``, ``request_addr``,
       ``request_wdata``, ``hold_data``
     - Held steady while the synchronized request or acknowledge that
       enables their capture is high (E7, E8)
   * - Inserted ports, stage layout, ``scan_en`` held at 0
     - ``scan_in*``, ``scan_out*``
     - Scan flops are swapped after the floorplan and stitched after global
       placement, so the checks before layout hold ``scan_en`` low and pass
       over these ports
   * - Allowed unread input
     - ``reg_addr[0]``, ``reg_addr[1]``
     - Registers are 32-bit words at byte addresses
   * - Coverage exclusion
     - Scan arm of ``sar_clock_mux``
     - The scan clock is selected only in shift mode, which the scan shift
       simulation covers on the netlist
   * - Port budgets, mode func
     - ``scan_in*``, ``scan_out*`` (chain 15 at 2.0 ns, the others at 364 ps)
     - No path uses them. The functional constraints set no delay on the
       scan ports, which ``scan_mode`` gates at both ends of each chain since
       run R4, and the comment above these entries still describes the
       earlier design.

Scan
====

Scan is full, with synchronous resets and a clock gate with a test enable
(``sar_clock_gate`` on ICGx1_ASAP7_75t_R, SE tied to ``scan_en``) on each
register bank. There are 16 chains, stitched by location after the first
global placement, as listed below.

=========  ======================  ===============  ==============
Chains     Flops                   Length           Shift time
=========  ======================  ===============  ==============
0 to 14    clk_core domain         about 1,250      12.5 us
15         clk_reg domain          under 100        under 1 us
=========  ======================  ===============  ==============

The SRAMs are outside the chains, and their wrappers hold ``ce_in`` low in
scan mode. ``scan_in`` and ``scan_out`` are tied off in the RTL and connected
when the chains are stitched.

Floorplan
=========

Outline
-------

The outline is a 4:1 strip set by the chip floorplan, with the mapper to the
north and the fabric interface to the south. The first estimate is 19,000
um\ :sup:`2` of SRAM (5 x 33.25 x 46.8 plus 8 x 16.72 x 84.0) and 10,300
um\ :sup:`2` of cells. At a starting utilization of 48% the core needs

::

    (19,000 + 10,300) / 0.48 = 61,000 um2
    height = sqrt(61,000 / 4) = 123 um, width = 4 x 123 = 490 um

which gives a core of about 490 x 123 um. The outline is fixed at RTL freeze
from the measured area. After synthesis, the scan swap and the tap cells, the
standard cells take 12,579 um\ :sup:`2` and the SRAMs 19,016
um\ :sup:`2`, so that

::

    (19,016 + 12,579) / 0.48 = 65,823 um2
    height = sqrt(65,823 / 4) = 128.3 um, width = 4 x 128.3 = 513 um

The core edges then go to the 2.16 um grid that the rows (0.27 um) and the
M4 tracks of the SRAM pins (0.048 um) share. The height is set at 127.44 um,
which leaves 0.24 um above the reassembly block, and the width at 519.75 um,
so the starting utilization is 47.7%. A ring of 2.16 um lies between core
and die. The fixed outline is listed below.

=========  ==================  ======================
Outline    Size (um)           Area (um\ :sup:`2`)
=========  ==================  ======================
Core       519.75 x 127.44     66,236.94
Die        524.07 x 131.76     69,051.46
=========  ==================  ======================

Regions
-------

The deskew SRAMs (46.8 um tall) and the reassembly SRAMs (84 um tall) can't
share a column in a strip 123 um high. The eight reassembly SRAMs therefore
form one block on the north edge at the center, in four pairs with pins facing
each other. Each pair holds one quarter of the cell (128 bits) for both banks.
The rebuild quarter, bank registers and egress quarter of each pair sit in the
rows below it, so SRAM data runs across the strip and not along it. The
regions from west to east are listed below.

============  ==============================================  ==========================================
x (um)        South part                                      North part
============  ==============================================  ==========================================
0 to 15       Register bridge, test control                   West pins
15 to 120     Slices 0 and 1, deskew SRAMs 0 and 1 on the     Slice logic
              south edge with pins facing east
120 to 315    Slice 2 front end, aligner, rebuild,            Reassembly block, four pairs with 15 um
              reassembly control, egress, segmenter, clock    channels, ``cin`` and ``cout`` pins
              root and the ``clk_core`` pin at mid-south      above it
315 to 490    Deskew SRAM 2 beside the block, slices 3 and    Slice logic
              4, deskew SRAMs 3 and 4 with pins facing west
============  ==============================================  ==========================================

Each plane slice holds the transmit logic and receive front end of its plane
next to its pins. Channels beside SRAM pins are at least 15 um wide so their
rows get taps. The longest SRAM-to-rebuild path, from deskew SRAM 0 or 4 to
the far quarter of the block, is about 300 um, and the deskew SRAMs stand as
close to the block as their channels allow.

Pins
----

The pins are placed by edge as below. The order within each edge is given in
the integration notes.

======  =====================================================================
Edge    Pins
======  =====================================================================
North   ``cin_`` and ``cout_``, above the reassembly block
South   ``ptx0_`` to ``ptx4_`` and ``prx0_`` to ``prx4_`` in plane order, each
        plane with its transmit and receive pins together, ``clk_core`` and
        ``rst_core_n`` at mid-south
West    ``reg_``, ``scan_``, ``clk_reg``, ``clk_scan``, ``rst_reg_n``
East    None
======  =====================================================================

Routing and Cut Lines
---------------------

Signals route on M1 to M7, and M8 and M9 carry power only. The ``cin_`` and
``cout_`` nets reach the rows below the reassembly block over the SRAMs on M5
and M7.

The nets along the strip are heaviest at the edges of the reassembly block.
There the cell bus to the far transmit planes (about 530 nets), the read buses
of three deskew SRAMs (3 x 256 = 768) and the headers, pops, credits and
status of three planes (about 300) cross, about 1,600 nets in all. The SRAMs
block M1 to M4, so the horizontal tracks across the cut are M4 in the 39 um
of rows below the block and M6 over the whole height. M2 is left to the cells.

::

    M4: 39 / 0.048  =   810 tracks
    M6: 123 / 0.064 = 1,920 tracks, about 1,630 after the power straps
    total           = about 2,400 tracks

The cut is therefore at about 67%. The first global route must show every cut
under 70%.

Rows Below the Reassembly Block
-------------------------------

The rows below the block, about 195 x 39 um or 7,500 um\ :sup:`2`, hold the
rebuild, bank registers, egress, aligner and segmenter, about 4,600
um\ :sup:`2` of cells or 61%. This is the densest region, and its density is
the first figure to read after placement, against about 70%.

Clock Tree
==========

The clk_core tree is built from the pin at mid-south along the center of the
strip on M5 and M6. Its insertion delay must stay at or under 350 ps with the
offsets included, to match the trees of the neighboring blocks, and its skew
at or under 80 ps among the flops outside the schedule. Port registers stay at
the mean arrival, against which the port budgets are set.

The schedule is listed below. Each offset is at most 150 ps and must be built
within 15 ps of its planned value. The skew schedule kept with the runs lists
each offset clock pin with its planned and achieved latency and the path that
needs it.

=========================  ==========  ============  ===============================================
Clock pins                 Offset, SS  Offset, FF    Path that needs it
=========================  ==========  ============  ===============================================
5 deskew SRAM clock pins   -50 ps      about -27 ps  Hold at the write data inputs at FF, and the
                                                     read to rebuild over up to 300 um at SS
8 reassembly SRAM pins     0           0             None, at the mean register arrival
=========================  ==========  ============  ===============================================

Each SRAM clock pin is tapped off the register tree with buffers of its own,
so that the tree builder does not give the SRAMs a tree of their own. The
offsets are set by macro and sized on the paths measured in run R7, whose
13 pins all ran 50 ps early. Without the advance the deskew SRAMs' write
data inputs would miss hold at FF by 7 to 10 ps, and the read from deskew
SRAM 1 would fall under the 25 ps aim at SS. The reassembly SRAMs keep over
400 ps on their reads and 15 to 48 ps of input hold at FF without an
advance, so they run at the mean. No flop takes an offset.

The advance is built from buffer delay. In the kit's SLVT buffer tables
(BUFx6f and BUFx12f at 20 ps input slew) a buffer at FF takes 0.55 to 0.66
of its delay at SS, so the 50 ps advance becomes 27 to 33 ps. The plan takes
the low end, 27 ps. Run R7 built 46.6 to 57.5 ps at SS and 24.8 to 41.1 ps
at FF (30.3 ps on average), while its mean register arrival fell from 308.7
to 195.3 ps. The margins that the advance moves are derived below, before
the OCV derate of the clock paths. Both SRAMs have a clock to output of
218 ps and setup and hold times of 50 ps.

::

    read to rebuild, SS   909 - 27.3 + 50 - 239.8  = 691.9 ps for wire, XOR and setup
    flop to SRAM, SS      909 - 27.3 - 50 - 50     = 781.7 ps for clock to output and wire
    SRAM input hold, SS   50 + 8 - 50              =   8 ps of clock to output and wire
    SRAM input hold, FF   50 + 8 - 27              =  31 ps of clock to output and wire
    SRAM output hold, FF  196.2 - 27 - 8           = 161 ps less the flop's hold time

The RVT DFFHQNx1 takes 38 to 56 ps from clock to output at FF at loads up
to 5.8 fF, so the launching flop meets the 31 ps by itself before skew and
OCV. The first estimate of one or two hold buffers at each SRAM input did
not hold: R7 has 8 such buffers in all (0.5 um\ :sup:`2`). With the
reassembly SRAMs at the mean, run R8 has 334 (0.14% of the cell area). SRAM
input buffers stay a cause of their own in the hold account.

Power
=====

The grid uses M1 and M2 rails, M5 and M6 straps, sparse M7 straps, and M8 and
M9 meshes fed at the M9 pins of the block. The first estimate is listed below.

=========================  =======================  ==========
Consumer                   Basis                    Power
=========================  =======================  ==========
Logic                      About 50,000 cells       100 mW
Deskew SRAMs               5 x 6 mW                 30 mW
Reassembly SRAMs           8 x 5 mW                 40 mW
Total                                               170 mW
=========================  =======================  ==========

Sign-off put the block at 173.2 mW on the testbench workload at the typical
corner in run R7, an estimate because the SRAM views are typical-only. The
static drop must stay at or under 3% of the supply on each rail. The
activity for the power analysis comes from the workload run of the testbench.

Sizes and Margins
=================

The main sizes and margins of the design are summarized below. The rules
behind the link figures are in the interface specification.

=========================  =========================================  ===============  ===================
Quantity                   Derivation                                 Value            Margin
=========================  =========================================  ===============  ===================
Core outline               (19,016 + 12,579) / 0.48, 4:1              519.75 x 127.44  Fixed at RTL freeze
Cut-line load              1,600 nets / 2,400 tracks                  67%              3% to the 70% goal
Full-rate skew             S + R + 12 <= 128 cycles                   116 - R cycles   `Known Risks`_
Alignment timeout          192 > 28 + S                               S <= 163 cycles  36 cycles at 116 ns
Pause holding one flow     (2E - 5) x NUM_FLOWS, E = 8                352 cycles
Core reset length          2 x 48 + 4 + 3 + 2 = 105 cycles            128 cycles       23 cycles
Register reset length      2 + 2 + 2 = 6 cycles                       8 cycles         2 cycles
Egress latency             `Pipeline and Latency`_                    9 cycles         2 cycles
Reassembly entries         32 flows x 8 per bank                      256 of 256       0 per bank
=========================  =========================================  ===============  ===================

Targets
=======

The block must meet the targets below, at the slow corner (SS, 0.63 V, 100 C,
with OCV) unless another corner is named. Results are entered as runs
complete.

====================================  ==========================================  ==================
Target                                Limit                                       Result, run R38
====================================  ==========================================  ==================
Setup, modes func and shift           Slack at or above 0                         +25.9 ps, met
Hold, modes func and shift            Slack at or above 0 at SS and at FF         +9.2 ps, met
                                      (0.77 V, 0 C)
clk_core insertion delay              At most 350 ps, offsets included            346.1 ps, met
Skew outside the schedule             At most 80 ps                               39.1 ps, met
Scheduled offsets                     At most 150 ps, built within 15 ps          7.1 ps, met
Hold buffers                          At most 10% of cell area                    2.52%, met
Egress latency                        At most 11 cycles without contention        9 cycles, met
Throughput                            1 cell per cycle each way (1,000 cells in   1,000, met
                                      1,000 cycles)
SLVT cells                            At most 25% of cells                        1.92%, met
Static IR drop                        At most 3% per rail                         2.22%, met
Port budgets                          ``cin``/``cout`` 364 ps, planes 410 ps,     met
                                      register port 2.0 ns
Starting utilization                  48%                                         48%, 51.2% final
====================================  ==========================================  ==================

The results are those of revision 6's 1.1 GHz grade, run R38, whose
sign-off ended in SIGNOFF PASS (``runs/signoff_r38.rst``). Release 1.2
met the same targets in run R16. The README lists what stays open at the
release.

Known Risks
===========

The read-to-rebuild path and the alignment loop cross the strip. The first
runs one cycle from the SRAM clock to the rebuilt-cell register, and the
second compares all five heads in one cycle and advances all five read
pointers in the next. The rebuild register and the aligner sit at the center,
so each path crosses at most half the strip, and these are the first paths to
read after placement.

The early SRAM clocks help those paths and shift hold risk to the fast corner,
where short SRAM output paths and the scan chains also need buffers inside a
fixed outline. The SRAMs are outside the chains and their outputs are slow, so
the planned offsets add risk only at the SRAM inputs. Hold buffers at the fast
corner are tracked by cause (SRAM inputs, scan chains, ports, other) against 10% of
cell area from the first routed run.

The rows below the reassembly block and the cuts along the strip are the
congestion risks, and are judged at the first placement and global route.

The full-rate skew of 116 - R cycles shrinks with the credit round trip R of
the fabric interface. At the longest round trip that the link assumptions
allow, 2 x 48 + 13 = 109 cycles with this block as the far transmitter, full
rate holds only to 7 cycles (6.4 ns) of skew, and larger skew lowers the
throughput without loss.

Timing that rests on the typical-only SRAM views is an estimate until views
for the slow and fast corners exist.

Speed Grade 1.2 GHz
===================

Grade
-----

The 1.2 GHz grade is an implementation of revision 6's RTL, the release RTL
with the patches of ``eco/rev2`` to ``eco/rev6`` applied (ID.REVISION
0x06), with clk_core at 0.833 ns. It serves chips whose fabric
clocks the plane links faster, and it takes the place of release 1.2 in the
chip floorplan. The items below are the same as in release 1.2:

* the outline of 524.07 x 131.76 um,
* every pin, at the same place and in the same order on its edge,
* the M9 supply pins,
* the names of the clocks, modes and ports.

The grade's level and sign-off configuration are named
``fairmont_sar_1200`` (``signoff/fairmont_sar_1200.toml``, which includes
``signoff/fairmont_sar_1200.limits.toml``). ``make GRADE=1200`` builds it
into ``build/grade_1200`` with its own constraint files
(``constraints/fairmont_sar_1200.func.sdc`` and
``constraints/fairmont_sar_1200.shift.sdc``) and layout settings
(``flow/config_1200.mk``). Release 1.2 keeps its own files and is built as
before.

Only clk_core changes. clk_reg, clk_scan, the hold uncertainty of 8 ps, the
register port's 2.0 ns and scan shift at 100 MHz are those of `Clocks`_.
Every target of `Targets`_ applies to the grade with the same limit, except
the client and plane port budgets, which are set from the period below.
One cell per cycle each way is 614 Gb/s at 1.2 GHz.

Clocks and Port Budgets
-----------------------

The clk_core figures of both grades are listed below. The setup uncertainty
keeps its rule of 3% of the period, rounded up to 0.1 ps. The port budgets
are the shares of `Port Budgets`_, and the inside figure is again
``period - outside - setup uncertainty``.

=========  ========  ===========  ============  ============  ============  ============
Grade      Period    Setup        Client ports  Client ports  Plane ports   Plane ports
                     uncertainty  outside       inside        outside       inside
=========  ========  ===========  ============  ============  ============  ============
1.1 GHz    0.909 ns  27.3 ps      364 ps        517.7 ps      410 ps        471.7 ps
1.2 GHz    0.833 ns  25 ps        333.2 ps      474.8 ps      374.9 ps      433.1 ps
=========  ========  ===========  ============  ============  ============  ============

The grade's budgets are rounded up to 0.1 ps (45% of 833 ps is 374.85 ps)
and written as literal values in its own constraint files. A client budget
rounded to 333 ps would fall 0.2 ps short of the 40% that sign-off checks,
and the 1.1 GHz files written as shares of a period variable would set
363.6 ps against their 364 ps. The 1.1 GHz files therefore keep their
values. The offset of a port register from the mean arrival, held to 5% of
the period, may reach 41.65 ps in the grade.

Figures in Time
---------------

Budgets counted in cycles keep their cycle counts in the grade, so only
their length in ns changes, by the ratio 833 / 909 (8.4% shorter). Both
grades are listed below. The first full-rate figure holds for a credit round
trip R of 0 and shrinks by one period for each cycle of R. The second holds
at the longest round trip that the link assumptions allow, 109 cycles.

==================================  =========================  ==========  ==========
Figure                              Rule                       1.1 GHz     1.2 GHz
==================================  =========================  ==========  ==========
Deskew window                       128 cycles                 116.4 ns    106.6 ns
Plane skew at full rate             S <= 116 - R cycles        105.4 ns    96.6 ns
Plane skew at full rate, R = 109    7 cycles                   6.4 ns      5.8 ns
Alignment timeout, reset value      192 cycles                 174.5 ns    159.9 ns
Skew covered by the timeout         S <= 163 cycles            148.2 ns    135.8 ns
Timeout margin at the full window   192 - 28 - 128 = 36        32.7 ns     30.0 ns
                                    cycles
Core reset, minimum length          128 clk_core cycles        116.4 ns    106.6 ns
Register reset, minimum length      8 clk_reg cycles           32 ns       32 ns
Crossing bounds (E3, E5, E7)        88% of the clk_core        800 ps      733 ps
                                    period
==================================  =========================  ==========  ==========

The crossing bounds are the one figure set from the period and not counted
in cycles. The grade keeps their share of the period, so the first stage of
each synchronizer keeps the same part of its cycle to resolve. The held
data of E7 are taken on the core side at least 2 x 833 ps = 1,666 ps after
their flag.

Timing Closure Plan
-------------------

The timing model of revision 2 gives a minimum clk_core period of
887.50 ps, the 909 ps period less the layout's worst setup slack of 21.5 ps,
and sign-off read a setup slack of +32.0 ps on the same block (run R18).
The grade's shortfall follows from these two figures.

::

    minimum period, layout     909 - 21.5                   = 887.5 ps
    minimum period, sign-off   909 - 32.0                   = 877.0 ps
    shortfall at 0.833 ns      877.0 - 833 to 887.5 - 833   = 44.0 to 54.5 ps
    core cycle for logic       833 - 25                     = 808.0 ps, 73.7 ps less

The grade therefore needs roughly 45 to 55 ps more on its longest paths.
The setup uncertainty falls by 2.3 ps with the period, which the shortfall
above does not count. The paths that the plan expects to set the period are
listed below.

* Read-to-rebuild, from a deskew SRAM's clock to the rebuilt-cell register.
* The alignment loop. Its first leg compares the five heads into the
  aligner's decision register, and its second advances the read pointers of
  the five planes from that register in the next cycle.
* The read issue, from the aligner's decision register to the read enable
  and address of each deskew SRAM. It crosses half the strip to SRAMs 0 and
  4 and ends at an SRAM clock that already runs early.
* The longest paths inside the plane slices.

A clock offset moves setup slack from one side of a register to the other
and adds none. The budgets of `Clock Tree`_ at 0.833 ns with the present
50 ps advance of the deskew SRAMs are derived below, before the OCV derate
of the clock paths.

::

    read to rebuild, SS   833 - 25 + 50 - 239.8  = 618.2 ps for wire, XOR and setup
    flop to SRAM, SS      833 - 25 - 50 - 50     = 708.0 ps for clock to output and wire

Both lose 73.7 ps against 1.1 GHz. The second covers the read issue as well
as the writes of the planes, and an advance of 50 + d ps gives d to
read-to-rebuild and takes the same d from the read issue. The schedule for
0.833 ns is therefore planned from the slack on both sides of each offset
register, and the grade's skew schedule
(``runs/fairmont_sar_1200_skew_schedule.rst``) names the path on each side
of every offset. The alignment loop spans two cycles through the decision
register, so an offset inside it only moves slack between its legs. Its
gain must come from cells, buffering and placement.

The first placement at 0.833 ns reports read-to-rebuild, the read issue and
both legs of the alignment loop, and the levers are then applied in the
order below.

#. SLVT cells on these paths, within the 25% budget. At 1.1 GHz 1.70% of the
   cells are SLVT, the buffers of the clock tree (run R18). Synthesis maps to
   LVT and RVT only, and the layout's timing repair may swap the cells of a
   failing path to SLVT.
#. Buffering of the nets that cross the strip, and their assignment to M5
   to M7.
#. The skew schedule, planned from both sides of each offset register.
#. Macro positions moved toward the centre inside the same outline, only
   where the reported paths call for it.

Each SLVT cell and each larger offset moves hold risk to the fast corner.
Hold buffers are therefore counted by cause from the first routed run at
0.833 ns, against the same 10% of cell area, and the hold of mode shift at
FF is judged as that of mode func. The RTL is that of the revision. A change
for timing must keep the cycle behaviour of every port, must name a reported
path as its reason, and is kept as a patch on the revision's source.

Power and IR Drop
-----------------

Dynamic power rises with the clock by about 9% (909 / 833 = 1.091). The
SRAMs are accessed every cycle at full rate, so their specified power
scales by the same ratio, to 6.55 mW for each fakeram7_64x256 and 5.45 mW
for each fakeram_256x128. The grade's limits count the figures below.

=================  ==============  ==============  ==========
Macro              1.1 GHz         1.2 GHz         Count
=================  ==============  ==============  ==========
fakeram7_64x256    6.0 mW          6.6 mW          5
fakeram_256x128    5.0 mW          5.5 mW          8
All SRAMs          70 mW           77 mW           13
=================  ==============  ==============  ==========

On the same grid the static drop is estimated at about 2.1% per rail, the
1.96% of run R18's worse rail scaled by 1.091. This is an estimate of the plan and not a
run result, and the limit stays at 3% per rail.

Results
-------

Revision 6 met the grade's targets in run R38, laid out and signed off by
``make signoff`` (``runs/signoff_r38.rst``), as revisions 4 and 5 did in
runs R35 and R36. The levers that it took are listed below in the order
of the plan.

* SLVT cells: 14.3% of the 88,629 cells, the tree's buffers and the clock
  gates among them, against the budget of 25%.
* Buffering and layers: the flow's read bus repeaters and the trunk on M5
  and above, unchanged from 1.1 GHz, with detoured wires routed again in
  the ECO.
* Skew schedule: unchanged. The deskew SRAMs run 50 ps early at SS.
* Macro positions: unchanged.

The tree takes BUFx8 as its smallest buffer. With BUFx6f it grew to 12
levels on revision 3's placement and missed the insertion target (R30).
The main figures are listed below, from sign-off where it measures them and
from the project's own checks for the rest.

=====================================  ============  ==================
Figure                                 Limit         R38
=====================================  ============  ==================
Setup, both modes, SS                  >= 0 ps       +29.2 ps
Hold, both modes, SS and FF            >= 0 ps       +2.0 ps (shift, FF)
clk_core insertion, SS                 <= 350 ps     335.1 ps
Skew outside the schedule, SS          <= 80 ps      40.5 ps
SRAM offsets against plan              within 15 ps  11.3 ps worst (FF)
Hold buffers, FF                       <= 10% area   2.10%
SLVT share                             <= 25% cells  14.29%
Static IR drop per rail                <= 3%         1.98% VDD, 2.16% VSS
=====================================  ============  ==================
