..
   ----------------------------------------------------------------------------
   fairmont_sar_1100_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def, SHA-256 de5c27d4e8d59bf8.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14665.8 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs         152        9.0    0.06%
scan chains        1035       67.1    0.46%
ports              1365      120.3    0.82%
other              2119      173.2    1.18%
total              4671      369.6    2.52%
============== ======== ========== ========
