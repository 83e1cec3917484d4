# ============================================================================
# poppy.mk : command lines of the four-state simulator
# ============================================================================

POPPY ?= poppy

# Four-state run from every register unknown: $(call four_state_sim,FILES,TOP,LOG)
# Sources without a timescale (the SRAM models) take 1ns/1ps, and the cell
# models' specify blocks are left out because the run has no delays.
four_state_sim = $(POPPY) sim --threads 1 --build-threads 4 --timescale 1ns/1ps -nospecify \
	-f $(1) --top $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
