..
   ----------------------------------------------------------------------------
   fairmont_sar_1200_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def, SHA-256 8ccf72a7bcfa3ec7.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14644.0 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs          42        2.6    0.02%
scan chains        1280       84.0    0.57%
ports               973       82.0    0.56%
other              3289      273.1    1.87%
total              5584      441.7    3.02%
============== ======== ========== ========
