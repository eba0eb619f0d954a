..
   ----------------------------------------------------------------------------
   fairmont_sar_1200_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def, SHA-256 56ecbc4b017068f8.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14423.3 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs          82        4.8    0.03%
scan chains        1330       94.1    0.65%
ports              1127       97.1    0.67%
other              2121      185.8    1.29%
total              4660      381.8    2.65%
============== ======== ========== ========
