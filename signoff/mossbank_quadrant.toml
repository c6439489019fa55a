# ============================================================================
# mossbank_quadrant.toml  Sign-off configuration of the quadrant partition
# ============================================================================

include = "signoff/mossbank_quadrant.limits.toml"
design  = "designs/mossbank_quadrant.json"

[files]
synth = "build/mossbank_quadrant/synth.v"
odb   = "build/mossbank_quadrant/final.odb"
gds   = "build/mossbank_quadrant/final.gds"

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
