# ============================================================================
# mossbank_eco.toml  Sign-off of the top on the quadrant of ECO 1
# ============================================================================

include = ["signoff/mossbank.limits.toml", "signoff/mossbank.common.toml"]
design  = "designs/mossbank_eco.json"

[files]
synth = "build/mossbank/synth.v"
odb   = "build/eco/mossbank/final.odb"
gds   = "build/eco/mossbank/final.gds"

# Quadrant of ECO 1, judged by its own run
[[macro]]
name   = "mossbank_quadrant"
lef    = "build/eco/mossbank_quadrant/views/mossbank_quadrant.lef"
gds    = "build/eco/mossbank_quadrant/final.gds"
lib    = { slow = "build/eco/mossbank_quadrant/views/mossbank_quadrant_SS.lib", typical = "build/eco/mossbank_quadrant/views/mossbank_quadrant_TT.lib", fast = "build/eco/mossbank_quadrant/views/mossbank_quadrant_FF.lib" }
report = "build/signoff/mossbank_quadrant_eco/report.json"

# ============================================================================
# Released layout
# ============================================================================

# The top's netlist, placement, wiring and fill on every layer are those of
# release 1.3. Its database is the released one byte for byte, which the
# command does not take as a start, so the released DEF is the start.
[frozen]
start  = "build/mossbank/final.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "ECO 1 changes only the inside of the quadrant"
