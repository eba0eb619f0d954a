..
   ----------------------------------------------------------------------------
   fairmont_sar_1200_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def, SHA-256 588259899d403b37.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14516.0 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs           3        0.2    0.00%
scan chains         788       46.6    0.32%
ports               707       61.0    0.42%
other              1927      161.4    1.11%
total              3425      269.1    1.85%
============== ======== ========== ========
