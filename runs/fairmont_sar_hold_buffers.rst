..
   ----------------------------------------------------------------------------
   fairmont_sar_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def of 2026-12-25 07:25 UTC.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14601.8 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs           0        0.0    0.00%
scan chains        9280      639.7    4.38%
other              5422      457.3    3.13%
total             14702     1097.0    7.51%
============== ======== ========== ========
