# ============================================================================
# danburite_rxb_eco.toml : sign-off of the write-only STS key change
# ============================================================================

include = ["signoff/danburite_rxb.limits.toml", "signoff/danburite_rxb.common.toml"]
design  = "eco/design.json"

# The patched RTL synthesized again, so that equivalence proves the changed
# database against the new RTL
[files]
synth = "build/eco/synth/danburite_rxb.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

# ----------------------------------------------------------------------------
# What the change keeps
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/7_eco.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_638_3809"]
reason = "the tie cell of the change stands on the site of this fill cell, which was taken out; two new fill cells close the rest of its site"

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------

# One tie cell and the two fill cells that close the site it takes
[[goal]]
figure = "cells_added"
max    = 3

[[goal]]
figure = "cells_removed"
max    = 1

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# The bench fails on the release's RTL
# ----------------------------------------------------------------------------

[[fault]]
patch = "eco/unpatched_rtl.patch"
fails = "bench"
