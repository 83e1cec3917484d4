# ============================================================================
# danburite_rxb_adc.toml : sign-off of the offset-binary ADC change
# ============================================================================

include = ["signoff/danburite_rxb.limits.toml", "signoff/danburite_rxb.common.toml"]
design  = "adc/design.json"

# The RTL with both late changes synthesized again, so that equivalence
# proves the changed database against it
[files]
synth = "build/adc/synth/danburite_rxb.v"
def   = "build/adc/flow/final.def"
gds   = "build/adc/flow/final.gds"

# ----------------------------------------------------------------------------
# What the change keeps
# ----------------------------------------------------------------------------

# The change is made in the metal layers alone, on the routed database of
# release 1.2's change on this base, read as its DEF
[frozen]
start = "build/eco/flow/final.def"
keep  = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------

# Spare gates take the change, so no cell is added, removed, moved or
# resized, fill included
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
# The bench fails on the RTL without the ADC change
# ----------------------------------------------------------------------------

[[fault]]
patch = "adc/unpatched_rtl.patch"
fails = "bench"
