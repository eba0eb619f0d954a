# ----------------------------------------------------------------------------
# read_bus_layers.tcl : layer range of the SRAM read bus nets
# ----------------------------------------------------------------------------

# The layout tool keeps a net's layer range in the database, so the later
# routes and repairs of every stage follow it, and buffers added on a net
# pass it on.
set_net_routing -layers $::env(READ_BUS_LAYERS) [get_nets $::read_bus_nets]
