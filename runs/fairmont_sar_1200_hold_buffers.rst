..
   ----------------------------------------------------------------------------
   fairmont_sar_1200_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def, SHA-256 f6a96cefc83d6974.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14558.0 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs           0        0.0    0.00%
scan chains        1288       84.1    0.58%
ports              1374      116.7    0.80%
other              2347      188.1    1.29%
total              5009      388.8    2.67%
============== ======== ========== ========
