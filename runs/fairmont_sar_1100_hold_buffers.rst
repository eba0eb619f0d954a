..
   ----------------------------------------------------------------------------
   fairmont_sar_1100_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def, SHA-256 f32d2f0ead4d8a74.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14473.6 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs          92        5.7    0.04%
scan chains         660       38.8    0.27%
ports              1590      143.6    0.99%
other              1355      113.8    0.79%
total              3697      301.8    2.09%
============== ======== ========== ========
