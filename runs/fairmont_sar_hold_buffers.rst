..
   ----------------------------------------------------------------------------
   fairmont_sar_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def of 2026-12-25 06:18 UTC.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14092.1 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs           0        0.0    0.00%
scan chains        3337      249.9    1.77%
other              3053      259.9    1.84%
total              6390      509.7    3.62%
============== ======== ========== ========
