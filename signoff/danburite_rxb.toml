# ============================================================================
# danburite_rxb.toml : sign-off configuration of the block
# ============================================================================

include = ["signoff/danburite_rxb.limits.toml", "signoff/danburite_rxb.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/danburite_rxb.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"
