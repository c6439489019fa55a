# ============================================================================
# mossbank.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/mossbank.limits.toml", "signoff/mossbank.common.toml"]
design  = "designs/mossbank.json"

# The stage whose database is judged; a partial run can name an earlier one
# with -D stage=cts.
[vars]
stage = "final"

[files]
synth = "build/mossbank/synth.v"
odb   = "build/mossbank/$stage.odb"
gds   = "build/mossbank/final.gds"

# Hardened quadrant
[[macro]]
name  = "mossbank_quadrant"
lef   = "build/mossbank_quadrant/views/mossbank_quadrant.lef"
gds   = "build/mossbank_quadrant/final.gds"
lib   = { slow = "build/mossbank_quadrant/views/mossbank_quadrant_SS.lib", typical = "build/mossbank_quadrant/views/mossbank_quadrant_TT.lib", fast = "build/mossbank_quadrant/views/mossbank_quadrant_FF.lib" }
