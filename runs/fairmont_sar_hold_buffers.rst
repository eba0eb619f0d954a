..
   ----------------------------------------------------------------------------
   fairmont_sar_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def, SHA-256 60fc87fb6640a1cd.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14377.7 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs         281       16.4    0.11%
scan chains        1062       71.4    0.50%
ports              1791      158.7    1.10%
other              1865      163.5    1.14%
total              4999      410.0    2.85%
============== ======== ========== ========
