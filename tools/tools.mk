# ============================================================================
# tools.mk : command lines of the team's four tools
# ============================================================================
#
# The Makefile names no tool. It calls the functions below, and a change of
# tools touches only this folder.

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Synthesis: $(call synthesize,TOP,OUT_DIR,SDC,SOURCES), log in OUT_DIR
synthesize = $(GATESYN) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) \
	> $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }

# Layout stage: $(call layout,SCRIPT,FLOW_DIR,NETLIST,LOG)
layout = LAYOUT_HOOKS=tools/layout_hooks.tcl FLOW_DIR=$(2) NETLIST=$(3) $(LAYPNR) -exit $(1) \
	> $(4) 2>&1 || { tail -30 $(4); exit 1; }

# Timing of a saved stage in one mode: $(call layout_timing,FLOW_DIR,STAGE,MODE,LOG)
layout_timing = LAYOUT_HOOKS=tools/layout_hooks.tcl FLOW_DIR=$(1) STAGE=$(2) MODE=$(3) $(LAYPNR) -exit flow/report.tcl \
	> $(4) 2>&1 || { tail -30 $(4); exit 1; }

# Four-state simulation from every register unknown:
# $(call four_state_sim,FILES,TOP,LOG). Sources without a timescale (the SRAM
# models) take 1ns/1ps, and the cell models' specify blocks are left out
# because the run has no delays.
four_state_sim = $(POPPY) sim --threads 1 --build-threads 4 --timescale 1ns/1ps -nospecify \
	-f $(1) --top $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# Workload run of the testbench with the enable duty monitor bound in:
# $(call duty_run,FILES,LOG)
duty_run = $(POPPY) sim --threads 1 --build-threads 4 --timescale 1ns/1ps -nospecify \
	-f $(1) --top danburite_rxb_tb +test=workload +period_ns=10.016 > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Versions for the tools' README
tool_versions = $(GATESYN) --version; $(LAYPNR) --version 2>&1 | head -1; \
	$(POPPY) --version; $(EQCHECK) --version
