# ============================================================================
# danburite_rxb_placed.toml : workload power estimate of a placed design
# ============================================================================

# Only the power check is run on it (make power-placed), to judge an attempt
# before its tree and routing. Clocks are ideal and nets carry no wire, so
# the figure serves to compare placements with each other.
include = ["signoff/danburite_rxb.limits.toml", "signoff/danburite_rxb.common.toml"]
design  = "design.json"
name    = "danburite_rxb_placed"

[vars]
placed = "build/flow/3_place.def"

[files]
synth = "build/synth/danburite_rxb.v"
def   = "$placed"
