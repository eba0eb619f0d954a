..
   ----------------------------------------------------------------------------
   fairmont_sar_1100_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def, SHA-256 99a692c3ecaed84b.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14527.6 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs           0        0.0    0.00%
scan chains         671       39.2    0.27%
ports               915       82.5    0.57%
other              1197      102.3    0.70%
total              2783      224.0    1.54%
============== ======== ========== ========
