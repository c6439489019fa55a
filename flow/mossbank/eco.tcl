# ============================================================================
# eco.tcl  Top-level repairs on extracted parasitics
# ============================================================================

# Own clock groups first, in the first round only, matched to the quadrants
# on the extracted routed clock nets, since the match moves the setup and
# hold of every own register. The changed nets are then estimated from
# placement and the others read again from the extraction.
if {$eco_round == 1} {
    source flow/mossbank/clock_match.tcl
    match_clock_on_extraction
    estimate_parasitics -placement
    foreach corner [list $setup(slow) $setup(fast)] {
        read_spef -corner $corner $eco_spef
    }
}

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
# buffer lands in a routed channel and its nets are routed again. Without
# the margin, two hold buffers that the round put on an AXI4 input of the
# top took it to -7.0 ps once routed.
unset_dont_use $setup(hold_cells)
repair_timing -hold -hold_margin $setup(margin,hold) -setup_margin $block(eco_setup_margin) \
    -max_buffer_percent 20
set_dont_use $setup(hold_cells)

# A port register whose clock arrives late is moved one level up its tree.
# In the closing run the gated branch of the first link transmitter arrived
# about 100 ps after the own registers, and one of its registers is a port
# register, 66 ps after their mean (R21).
if {$late_ports > 0} {
    late_port_registers 1
}
