# ============================================================================
# pdn.tcl : power grid of xcc
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# M7 carries no supply, so signals keep M1 to M7. The grid stays inside the
# core, so the pin slots on M4 and M6 along the east edge, kept free for the
# ECO, see no supply metal. The M9 straps are the block's supply pins.

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.1
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 runs parallel to M6, so the mesh comes down to the M5 straps, and each
# M8 pair lies in the gap between M6 pairs to leave room for the stacks. The
# default via arrays break the deck's cut spacing on V6 (34 nm against 45) and
# between M8 and M9, so both stacks get a wider cut pitch. Six rows of cuts
# keep the stack's M6 landing under the deck's 640 nm width (M6.W.2), where
# the full 1.6 um of the M8 strap made it 1.5 um, and give V6 and V7 rows in
# line, so that M7 encloses V7 (V7.M7.EN.1). Fewer cuts raised the static
# drop from 2.1% to 3.3%, so the mesh has twice the straps of a 21.6 um
# pitch, still in the gaps between M6 pairs.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAM grid
# ============================================================================

# SRAM supply pins on M4, under the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram7_.* fakeregfile_.*} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
