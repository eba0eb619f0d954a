..
   ----------------------------------------------------------------------------
   fairmont_sar_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def, SHA-256 495d75b6275c068b.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14698.1 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs           0        0.0    0.00%
scan chains        9594      655.3    4.46%
other              4887      419.7    2.86%
total             14481     1075.0    7.31%
============== ======== ========== ========
