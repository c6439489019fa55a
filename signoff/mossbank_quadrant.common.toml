# ============================================================================
# mossbank_quadrant.common.toml  Quadrant modes, budgets and crossings, both designs
# ============================================================================

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mossbank_quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mossbank_quadrant_shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"

# The image SRAMs of the top, which the bench around the quadrant needs
[[macro]]
name = "fakeram7_256x256"

# ============================================================================
# Port budgets
# ============================================================================

# The quadrant's own budgets, derived from the top's floorplan in the
# implementation flow document, section 8.4. Every input is driven by the
# port buffer that the top puts at each quadrant pin, and every output sees
# about one gate and 20 um of wire.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "tile_*"
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "ring_in_*"
input_ns  = [0.0, 5.5]

[[timing.port]]
name      = "ring_rst_n"
input_ns  = [0.0, 5.5]

[[timing.port]]
name      = "ring_out_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.5]

# ============================================================================
# Crossings
# ============================================================================

# The only crossings between clk and ring_clk are in the ring node.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_reset_hold_reg", "u_ring_node.core_stop_reg", "u_ring_node.ring_stop_reg"]
reason = "the reset state of each side reaches the other clock through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from     = ["u_ring_node.event_request_reg", "u_ring_node.status_acknowledge_reg", "u_ring_node.event_acknowledge_reg", "u_ring_node.status_request_reg"]
gated_by = ["u_ring_node.*stop*_reg"]
reason   = "register writes and status copies cross by request and acknowledge toggles, each through a two-flop synchronizer; while either side is in reset, the stop state makes each toggle follow the other side's, so that no crossing starts"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.status_hold[*]_reg"]
to     = ["u_ring_node.status_copy[*]_reg"]
reason = "the status word is held stable while its request toggle crosses, and the ring side copies it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.event_hold[*]_reg"]
to     = ["event_config[*]_reg"]
reason = "the configuration word is held stable while its request toggle crosses, and the core takes it on the synchronized toggle"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched by location after placement, so the RTL ties scan_out low and leaves scan_in unread"
