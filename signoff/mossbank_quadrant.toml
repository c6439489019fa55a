# ============================================================================
# mossbank_quadrant.toml  Sign-off configuration of the quadrant partition
# ============================================================================

include = ["signoff/mossbank_quadrant.limits.toml", "signoff/mossbank_quadrant.common.toml"]
design  = "designs/mossbank_quadrant.json"

# The stage whose database is judged; a partial run can name an earlier one
# with -D stage=cts.
[vars]
stage = "final"

[files]
synth = "build/mossbank_quadrant/synth.v"
odb   = "build/mossbank_quadrant/$stage.odb"
gds   = "build/mossbank_quadrant/final.gds"

# ============================================================================
# Quadrant-level bench
# ============================================================================

# Drives the quadrant's link and command ports with sequences that the top
# never sends, so that the expander's bypass and write queue are reached.
[[extra_bench]]
top      = "mossbank_quadrant_tb"
files    = ["tb/mossbank_quadrant_tb_pkg.sv", "tb/mossbank_quadrant_tb.sv"]
plusargs = ["+test=bypass", "+test=stage_interleave", "+test=link", "+test=ecc", "+test=resets"]
