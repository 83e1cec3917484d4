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

# The base's routed database, read as its DEF, since the sign-off's layout
# tool cannot read the flow's database format
[frozen]
start = "build/flow/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------

# The tie cell of the nearest spare group holds the selects, so no cell is
# added, and none of the base is removed, moved or resized
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------------
# The bench fails on the release's RTL
# ----------------------------------------------------------------------------

[[fault]]
patch = "eco/unpatched_rtl.patch"
fails = "bench"
