..
   ----------------------------------------------------------------------------
   fairmont_sar_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def, SHA-256 e87f35f4300d78b3.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14805.0 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs           8        0.5    0.00%
scan chains       10271      709.6    4.79%
other              5970      467.5    3.16%
total             16249     1177.5    7.95%
============== ======== ========== ========
