# ============================================================================
# eco.tcl  Quadrant repairs on extracted parasitics
# ============================================================================

# Slew and capacitance first, then setup, then hold. SLVT is allowed here,
# and the share is checked at the end of the stage.
set_dont_use $setup(dont_use)

# The nets over the slew limit are read from the extraction before
# repair_design, which estimates every net it touches from placement again.
# In R24 it had sized the driver of a 130 um record net of the top on that
# estimate, so the net was left out of the repeaters, and once routed it
# gave 328.8 ps at a register input (limit 320). Their repeaters follow
# repair_design, because insert_buffer on the freshly extracted database
# stops with EST-0104 until the resizer has run once.
set slew_nets [extracted_slew_nets]
repair_design
repeat_long_nets $slew_nets
repair_timing -setup -setup_margin $block(eco_setup_margin) -repair_tns 100

# Hold repair may not take setup below the round's setup margin, since each
# buffer lands in a routed channel and its nets are routed again.
unset_dont_use $setup(hold_cells)
repair_timing -hold -hold_margin $setup(margin,hold) -setup_margin $block(eco_setup_margin) \
    -max_buffer_percent 20
set_dont_use $setup(hold_cells)
