# ----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to the M9 mesh
# ----------------------------------------------------------------------------

# ==========================================================================
# Supplies
# ==========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Core grid
# ==========================================================================

# The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and the lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 carries signals too, so its straps are sparse.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 10.8

# Upper mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays above M6 break the cut spacing of the design
# rules (V6 wants 45 nm, V8 wider still), so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==========================================================================
# SRAM grids
# ==========================================================================

# SRAM supplies are M4 bars across each macro. The M5 straps of the core
# grid run over them and drop vias at every crossing.
define_pdn_grid -name deskew_sram -voltage_domains CORE -macro \
  -cells fakeram7_64x256 -halo 2.0
add_pdn_connect -grid deskew_sram -layers {M4 M5}

define_pdn_grid -name reassembly_sram -voltage_domains CORE -macro \
  -cells fakeram_256x128 -halo 2.0
add_pdn_connect -grid reassembly_sram -layers {M4 M5}
