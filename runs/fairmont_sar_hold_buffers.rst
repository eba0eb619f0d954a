..
   ----------------------------------------------------------------------------
   fairmont_sar_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def, SHA-256 c9b8fb39f0019e54.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14374.0 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs         281       16.4    0.11%
scan chains        1060       71.3    0.50%
ports              1798      159.4    1.11%
other              1826      159.1    1.11%
total              4965      406.2    2.83%
============== ======== ========== ========
