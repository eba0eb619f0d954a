# ----------------------------------------------------------------------------
# resize_pre.tcl : before the first repair of slew, load and fanout
# ----------------------------------------------------------------------------

# Repeaters on the deskew SRAM read bus, then the mode ports left free, so
# that the repair sees the slew on their nets (mode_ports.tcl).
source [file join [file dirname [info script]] read_bus.tcl]
source [file join [file dirname [info script]] mode_ports.tcl]
set ::resize_held_ports [free_mode_ports]
