# ============================================================================
# mossbank.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/mossbank.limits.toml"
design  = "designs/mossbank.json"

[files]
synth = "build/mossbank/synth.v"
odb   = "build/mossbank/final.odb"
gds   = "build/mossbank/final.gds"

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

[[macro]]
name  = "mossbank_quadrant"
lef   = "build/mossbank_quadrant/views/mossbank_quadrant.lef"
gds   = "build/mossbank_quadrant/final.gds"
lib   = { slow = "build/mossbank_quadrant/views/mossbank_quadrant_SS.lib", typical = "build/mossbank_quadrant/views/mossbank_quadrant_TT.lib", fast = "build/mossbank_quadrant/views/mossbank_quadrant_FF.lib" }
