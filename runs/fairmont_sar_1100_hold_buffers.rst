..
   ----------------------------------------------------------------------------
   fairmont_sar_1100_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def, SHA-256 8c92ab71a59784f0.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14588.7 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs          47        3.2    0.02%
scan chains        1871      127.3    0.87%
ports              1781      158.2    1.08%
other              1142       95.4    0.65%
total              4841      384.1    2.63%
============== ======== ========== ========
