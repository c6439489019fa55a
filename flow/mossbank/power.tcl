# ============================================================================
# power.tcl  Top rails, M5 to M7 straps, M8 and M9 mesh
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Standard cell grid and mesh
# ============================================================================

define_pdn_grid -name core -pins $block(pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 21.6 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 21.6 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays above M6 break the V6 and V8 spacing rules, so
# the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Quadrants
# ============================================================================

# Each quadrant brings its own grid up to M6 pins, which the M7 straps cross.
define_pdn_grid -name quadrant -macro -cells mossbank_quadrant -halo [lrepeat 4 $block(macro_halo)]
add_pdn_connect -grid quadrant -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# Image buffer SRAMs
# ============================================================================

define_pdn_grid -name sram -macro -cells $block(macro_masters) -halo [lrepeat 4 $block(macro_halo)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
