==================================
Fairmont-SAR Integration Notes
==================================

.. sectnum::

Block
=====

Fairmont-SAR is hardened flat as one level, ``fairmont_sar``, in a 4:1 strip.
The outline is fixed at RTL freeze at 524.07 x 131.76 um (69,051.46
um\ :sup:`2`), with a core of 519.75 x 127.44 um. The chip carries twelve
copies, each with the ODU mapper to the north and the fabric interface to the
south. Because the block is flat, no timing across levels applies inside it,
and the top times the block through its Liberty model at the ports. Its
ports and their behavior are specified in the interface specification.

Pins
====

The pins are placed by edge as listed below. The exact positions come from
the pin placement of the block and are carried in its LEF.

======  =====================================================================
Edge    Pins and order
======  =====================================================================
North   ``cin_`` and ``cout_`` above the reassembly block at the center of the
        edge, grouped by 128-bit quarter of the cell from west to east
South   ``ptx0_`` and ``prx0_`` at the west end to ``ptx4_`` and ``prx4_`` at
        the east end, each plane with its transmit and receive pins together,
        matching the plane slices of the fabric interface. ``clk_core`` and
        ``rst_core_n`` at mid-south
West    ``reg_``, ``clk_reg``, ``rst_reg_n``, ``scan_`` and ``clk_scan``
East    None
======  =====================================================================

Power enters at the M9 pins of the block. Signals route on M1 to M7 inside
the block, and M8 and M9 are power only.

Clocks
======

The clocks and their sources are listed below.

=========  ========  ====================================  ======================
Clock      Period    Source                                Use
=========  ========  ====================================  ======================
clk_core   0.909 ns  Line PLL through the top, mid-south   Core and plane links
clk_reg    4.0 ns    Control fabric, west, asynchronous    Register port
clk_scan   10 ns     Tester, west                          Scan shift only
=========  ========  ====================================  ======================

The clk_core tree of the block has an insertion delay of at most 350 ps,
offsets included, to match the trees of its neighbors. Its port registers are
clocked at the mean arrival of the tree, and the port budgets below are
counted from that arrival.

Port Budgets
============

The budgets below give the time outside the block for each port group, as
input and output delay against the mean clock arrival. The minimum input and
output delays are 0.

====================  ======  ===============  ================  ============
Ports                 Mode    Input delay      Output delay      Share
====================  ======  ===============  ================  ============
``cin_``, ``cout_``   func    364 ps           364 ps            40%
``ptx``, ``prx``      func    410 ps           410 ps            45%
``reg_``              func    2.0 ns           2.0 ns            50%
All ports             shift   4.0 ns           4.0 ns            40%
====================  ======  ===============  ================  ============

Each input is assumed to be driven by a BUFx4_ASAP7_75t_R, and each output to
drive a load of 5 fF.

Resets
======

Both resets are active low and may be asserted and released asynchronously.
Each is synchronized inside the block. They must be held low for the minimum
lengths below, with the clock of the domain running.

============  =====================  ==========================================
Reset         Minimum                Domain
============  =====================  ==========================================
rst_core_n    128 clk_core cycles    Core, plane links, registers and counters
rst_reg_n     8 clk_reg cycles       clk_reg side of the register bridge
============  =====================  ==========================================

The derivation of these lengths and the state of each port in reset are given
in section 9 of the interface specification. The far ends of the plane links
must hold their own resets to the same rule as ``rst_core_n``.

Link Assumptions
================

The fabric interface must meet the conditions below on each plane, in both
directions, for the credit protocol to stay consistent:

* the one-way latency between the two ends is at most 48 clk_core cycles, for
  data, credits and ``_up`` alike,
* ``_up`` and ``_credit`` of one direction have equal latency,
* the far end follows the same link protocol, including the reset rule above.

Full rate on the receive side holds while the plane skew S and the credit
round trip R of the fabric interface, both in clk_core cycles, meet
S + R + 12 <= 128. Larger skew, up to 116 ns, lowers the rate without loss
when ALIGN_TIMEOUT exceeds 28 + S cycles, which the default of 192 cycles
does. Section 5.6 of the interface specification derives these bounds.

Scan
====

The block has 16 scan chains, connected to ``scan_in[15:0]`` and
``scan_out[15:0]`` and shifted by clk_scan at 100 MHz. Chains 0 to 14 hold
the clk_core flops, about 1,250 each, and chain 15 holds the clk_reg flops.
The SRAMs are outside the chains. The tester raises ``scan_mode`` and
``scan_en`` together for shift, and both must be tied low in functional mode.

Hand-off Views
==============

``make views`` builds the hand-off views below from the routed design into
``build/views``.

==========  ============================================================
View        Content
==========  ============================================================
GDS         Merged layout of the block
LEF         Abstract with pins, obstructions on M1 to M7 and power pins
Liberty     Timing model at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
Netlist     Routed Verilog netlist
SPEF        Extracted parasitics, one set for both corners
SDC         Constraints of the modes func and shift
Schedule    Skew schedule of the SRAM clock pins
==========  ============================================================

Each timing model is written in a session that loads its corner alone, from
the functional constraints less the input driving cell, which would
otherwise be counted into every arc. The clock tree's delay is part of each
arc at the ports. The port budgets of the SDC are set against the mean clock
arrival of the routed tree through a procedure that the sign-off
installation provides (``at_mean_arrival``), so a top that reads the SDC
needs that procedure or fixed reference pins in its place.

The SRAM views are typical-only and derated by 10%, so the timing in the
Liberty models is an estimate where it rests on SRAM paths. The static IR drop
of the block is held to 3% per rail, and the drop of the top adds to it.
