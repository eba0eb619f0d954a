# ----------------------------------------------------------------------------
# resize_post.tcl : after the first repair of slew, load and fanout
# ----------------------------------------------------------------------------

# The mode ports take their case analysis back (resize_pre.tcl).
hold_mode_ports $::resize_held_ports
