..
   ----------------------------------------------------------------------------
   fairmont_sar_hold_buffers.rst : hold buffers of the routed block by cause
   ----------------------------------------------------------------------------

   Written by scripts/hold_buffers.py from fairmont_sar.def, SHA-256 bdd37eff24db5f7c.

The table below gives the hold buffers of the routed block by what they
guard, as a share of the standard-cell area of 14236.8 um2.

============== ======== ========== ========
Cause           Buffers   Area um2    Share
============== ======== ========== ========
SRAM inputs         334       19.5    0.14%
scan chains        1295       75.7    0.53%
ports               809       67.7    0.48%
other              2957      231.2    1.62%
total              5395      394.1    2.77%
============== ======== ========== ========
