# ============================================================================
# mossbank.common.toml  Top modes, budgets and crossings, both designs
# ============================================================================

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mossbank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mossbank_shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# ============================================================================
# Ports
# ============================================================================

# Every input is driven by a BUFx2, the buffer that the flow puts at each
# port, and every output sees about one gate and 20 um of wire.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

# In mission mode the core scan chains run from the west edge to the far
# quadrant, so their ports keep a short budget.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.15]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.15]

# Scan shift keeps the mission budgets on the functional ports, since the
# same outside logic sees them.
[[timing.port]]
name      = "tile_*"
modes     = ["shift"]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = "switch_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ============================================================================
# Clocks
# ============================================================================

# Each quadrant clock pin stands for the quadrant's registers one quadrant
# tree later (344 ps at SS in run R08), so the top's port register window
# sees the pin that much ahead of the top's own port registers. The offset
# names the quadrant instances, as sign-off matches a hardened block by its
# instance. The project's flat timing script holds the port registers of
# both levels to the window.
[[timing.offset]]
name   = ["u_quadrant0", "u_quadrant1", "u_quadrant2", "u_quadrant3"]
reason = "a quadrant clock pin is timed one quadrant clock tree ahead of the registers it stands for, as the specification's clock structure section derives"

# ============================================================================
# Crossings and constant outputs
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "both resets are asserted asynchronously and released through their own two-flop reset synchronizer"

# The only crossings between clk and ring_clk are in the top's ring node.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_reset_hold_reg", "u_ring_node.core_stop_reg", "u_ring_node.ring_stop_reg"]
reason = "the reset state of each side reaches the other clock through a two-flop synchronizer"

[[crossing]]
scheme   = "synchroniser"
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

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "every burst starts on a 32-byte beat, so the five low address bits are tied low, as the interface specification's AXI4 port table states"

[[allow]]
what   = "constant_output"
names  = ["axi_arid", "axi_arsize", "axi_arburst"]
reason = "the reader issues one ID, 32-byte beats and INCR bursts only, so these AXI4 outputs are tied as the interface specification states"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched by location after placement, so the RTL ties scan_out low and leaves scan_in unread"
