..
   ----------------------------------------------------------------------------
   fairmont_sar_1200_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def, SHA-256 f9a99bbcdfa5cadb.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14447.7 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs          16        1.2    0.01%
scan chains         862       52.2    0.36%
ports              1279      110.5    0.76%
other              1645      139.2    0.96%
total              3802      303.0    2.10%
============== ======== ========== ========
