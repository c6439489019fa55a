# ============================================================================
# sdc_missing_port.sdc  Quadrant constraints naming a port that is absent
# ============================================================================

source constraints/mossbank_quadrant_func.sdc

set_output_delay {*}$core -max 400 [require get_ports tile_strobe]
