# ============================================================================
# mossbank_quadrant_eco.toml  Sign-off of the quadrant after ECO 1
# ============================================================================

include = ["signoff/mossbank_quadrant.limits.toml", "signoff/mossbank_quadrant.common.toml",
           "signoff/mossbank_quadrant_eco.except.toml"]
design  = "designs/mossbank_quadrant_eco.json"

[files]
synth = "build/eco/mossbank_quadrant/synth.v"
odb   = "build/eco/mossbank_quadrant/final.odb"
gds   = "build/eco/mossbank_quadrant/final.gds"

# ============================================================================
# Released layout
# ============================================================================

# Every start cell keeps its place and the clock tree its cells. The new
# flops join the tree as sinks, and the gates of the old cones that the
# patch leaves without a load are removed. Where no released leaf within
# 15 um of a new flop had room under the plan's 24 sinks, a twin of the
# nearest leaf's buffer, fed from the same net, clocks it, which adds
# clock-tree cells (Mossbank-CCU Specification, section 12.3). The list of
# exceptions is generated from the stage's reports (its own file, included
# above), and make signoff fails if the stage's reports give another list.
[frozen]
start  = "build/mossbank_quadrant/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the capture flops, which join the nearest clock leaf (or a twin of its buffer) and their domain's chain, and removes the old gates of the cones that it copies again"

# ============================================================================
# Crossings of ECO 1
# ============================================================================

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.event_kind_hold_reg"]
to     = ["event_kind_reg"]
reason = "the event kind is held beside the configuration word while the request toggle crosses, and the core takes it on the synchronized toggle"

# ============================================================================
# Bounds of ECO 1
# ============================================================================

# Derived in the specification's section on changes after release
[[goal]]
figure = "cells_added"
max    = 900

[[goal]]
figure = "cells_removed"
max    = 500

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1600

# ============================================================================
# Quadrant-level bench
# ============================================================================

[[extra_bench]]
top      = "mossbank_quadrant_tb"
files    = ["build/eco/tb/mossbank_quadrant_tb_pkg.sv", "build/eco/tb/mossbank_quadrant_tb.sv"]
plusargs = ["+test=bypass", "+test=stage_interleave", "+test=link", "+test=ecc", "+test=resets", "+test=capture"]
