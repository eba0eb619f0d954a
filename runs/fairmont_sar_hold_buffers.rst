..
   ----------------------------------------------------------------------------
   fairmont_sar_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def, SHA-256 a271a9d200be3531.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14772.6 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs         151        8.8    0.06%
scan chains        6942      420.2    2.84%
ports              1185       98.4    0.67%
other              4055      302.3    2.05%
total             12333      829.7    5.62%
============== ======== ========== ========
