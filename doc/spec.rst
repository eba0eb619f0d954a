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
with about 50,000 cells and 13 SRAMs. Its ports, protocols and registers are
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

The units are listed below with the flops and cells planned for each, and the
flops measured in the synthesized netlist of run R6 (RTL of 2b34728, 32
flows), counted by instance name. The flat netlist keeps no unit names on
logic cells, so cells are measured only for the whole block: 68,109 in the
same run. The measured total includes the six flops of the two reset
synchronizers.

==================================  ==========================================================  ================  ============  ==============
Unit                                Function                                                    Flops             Cells         Flops measured
==================================  ==========================================================  ================  ============  ==============
``sar_ingress``                     Port register, segmenter, group sequence, group closing     600               1,000         1,071
``sar_tx_plane`` x 5                Cell register, check in four steps, beat sender, credit     5 x 1,100 + 512   12,500        6,942
                                    count, parity accumulator on plane 4
``sar_rx_plane`` x 5                Port register, check, word assembly, deskew SRAM wrapper,   5 x 1,300         19,500        5,290
                                    32-entry header queue, credit return
``sar_align``                       Expected sequence, head compare, timeout, erasure decision  100               500           96
``sar_rebuild``                     XOR rebuild of the read halves, group store, cell output    3,100             6,100         3,189
``sar_reasm``                       Eight SRAM wrappers in two banks, flow contexts,            2,700             7,200         1,955
                                    scheduler, bypass
``sar_egress``                      Egress port register and skid buffer                        560               1,200         1,041
``sar_reg_bridge``, ``sar_regs``    Four-phase bridge, register file, counters                  500               2,000         726
Total                                                                                           about 20,000      about 50,000  20,316
==================================  ==========================================================  ================  ============  ==============

NUM_FLOWS moves the size most, through the flow contexts in ``sar_reasm``. The
figures are for 40 flows. The design is built with 32 flows, the value that
comes nearest the cell estimate (section on sizes).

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
clk_core   0.909 ns  Line PLL through the      All but the register port   27 ps (3%)   8 ps
                     top, mid-south pin
clk_reg    4.0 ns    Control fabric, west      Register port and the       120 ps (3%)  8 ps
                     pin, asynchronous         clk_reg side of the bridge
clk_scan   10 ns     Tester, shift only        All flops in mode shift     300 ps (3%)  8 ps
=========  ========  ========================  ==========================  ===========  ===========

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

==================  ==========  ============  ==============================================
Clock pins          Offset, SS  Offset, FF    Path that needs it
==================  ==========  ============  ==============================================
13 SRAM clock pins  -50 ps      about -27 ps  Read to rebuild, one cycle over up to 300 um,
                                              and hold at the SRAM inputs
==================  ==========  ============  ==============================================

The advance is built from buffer delay, which shrinks at the fast corner to
about 27 ps. Against the 50 ps SRAM hold time plus the 10% derate, the SRAM
inputs then still need one or two hold buffers each, 1.5% to 3% of cell area,
and these are counted as a cause of their own in the hold account. The SRAM
clock-to-output time of 218 ps keeps the SRAM outputs safe for hold.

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

The static drop must stay at or under 3% of the supply on each rail. The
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
Full-rate skew             S + R + 12 <= 128 cycles                   116 - R cycles   See section 13
Alignment timeout          192 > 28 + S                               S <= 163 cycles  36 cycles at 116 ns
Pause holding one flow     (2E - 5) x NUM_FLOWS, E = 8                352 cycles
Core reset length          2 x 48 + 4 + 3 + 2 = 105 cycles            128 cycles       23 cycles
Register reset length      2 + 2 + 2 = 6 cycles                       8 cycles         2 cycles
Egress latency             Section 4                                  9 cycles         2 cycles
Reassembly entries         32 flows x 8 per bank                      256 of 256       0 per bank     
=========================  =========================================  ===============  ===================

Targets
=======

The block must meet the targets below, at the slow corner (SS, 0.63 V, 100 C,
with OCV) unless another corner is named. Results are entered as runs
complete.

====================================  ==========================================  ======
Target                                Limit                                       Result
====================================  ==========================================  ======
Setup, modes func and shift           Slack at or above 0                         open
Hold, modes func and shift            Slack at or above 0 at SS and at FF         open
                                      (0.77 V, 0 C)
clk_core insertion delay              At most 350 ps, offsets included            open
Skew outside the schedule             At most 80 ps                               open
Scheduled offsets                     At most 150 ps, built within 15 ps          open
Hold buffers                          At most 10% of cell area                    open
Egress latency                        At most 11 cycles without contention        open
Throughput                            1 cell per cycle each way (1,000 cells in   open
                                      1,000 cycles)
SLVT cells                            At most 25% of cells                        open
Static IR drop                        At most 3% per rail                         open
Port budgets                          ``cin``/``cout`` 364 ps, planes 410 ps,     open
                                      register port 2.0 ns
Starting utilization                  48%                                         open
====================================  ==========================================  ======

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
corner are tracked by cause (SRAM inputs, scan chains, other) against 10% of
cell area from the first routed run.

The rows below the reassembly block and the cuts along the strip are the
congestion risks, and are judged at the first placement and global route.

The full-rate skew of 116 - R cycles shrinks with the credit round trip R of
the fabric interface. At the longest round trip that the link assumptions
allow, about 100 cycles, full rate holds only to about 15 ns of skew, and
larger skew lowers the throughput without loss.

Timing that rests on the typical-only SRAM views is an estimate until views
for the slow and fast corners exist.
