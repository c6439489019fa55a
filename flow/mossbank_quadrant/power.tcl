# ============================================================================
# power.tcl  Quadrant rails, M5 and M6 straps, M6 block pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

define_pdn_grid -name core -pins $block(pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Context bank SRAMs
# ============================================================================

# The SRAM supply pins are M4 bars across the macro, and the core grid's M5
# straps run over it, since its obstructions stop at M4.
define_pdn_grid -name sram -macro -cells $block(macro_masters) \
    -halo [lrepeat 4 $block(macro_halo)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
