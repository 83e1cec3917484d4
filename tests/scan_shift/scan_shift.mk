# ============================================================================
# scan_shift.mk : scan chain trace and shift simulation
# ============================================================================

# The quiet SRAM models and the cell model list come from the reset check
ifeq ($(filter tests/reset_check/reset_check.mk,$(MAKEFILE_LIST)),)
include tests/reset_check/reset_check.mk
endif

# The netlist is no prerequisite: as one, a NETLIST given on the command line
# would become the target of the Makefile's synthesis rule
SCAN_SHIFT_DIR     ?= build/scan
SCAN_SHIFT_NETLIST ?= $(if $(filter command line,$(origin NETLIST)),$(NETLIST),build/flow/3_place.v)
SCAN_SHIFT_TB      := tests/scan_shift/scan_shift_tb.sv
SCAN_SHIFT_TRACER  := tests/scan_shift/scan_chains.py
SCAN_CHAIN_DOMAINS := clk_core=14,clk_adc=1,clk_mac=1
SCAN_BROKEN_CHAIN  ?= 3

# Spare registers that a change has put to work, by instance name. The
# trace keeps every other spare register off the chains.
SPARE_USED ?=

SCAN_CHAINS = python3 $(SCAN_SHIFT_TRACER) --cells $(RESET_CHECK_CELLS)/sky130_fd_sc_hd.v

.PHONY: scan-chains scan-shift scan-shift-broken

# ============================================================================
# Trace
# ============================================================================

# $(call scan_trace,NETLIST,DIR[,SPARE_USED])
scan_trace = $(SCAN_CHAINS) trace $(1) --rtl rtl --out-dir $(2) --domains $(SCAN_CHAIN_DOMAINS) \
	--spare-used '$(if $(3),$(3),$(SPARE_USED))'

scan-chains: $(SCAN_SHIFT_TRACER)
	@mkdir -p $(SCAN_SHIFT_DIR)/netlist
	$(call scan_trace,$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_DIR)/netlist)

# ============================================================================
# Shift
# ============================================================================

# $(call scan_shift_files,NAME,NETLIST,PARAMETERS)
define scan_shift_files
	@mkdir -p $(SCAN_SHIFT_DIR)/$(1)
	@printf '%s\n' $(RESET_CHECK_MODELS) $(2) $(3) $(SCAN_SHIFT_TB) > $(SCAN_SHIFT_DIR)/$(1)/files.f
endef

scan-shift: scan-chains $(RESET_CHECK_QUIET) $(SCAN_SHIFT_TB)
	$(call scan_shift_files,netlist,$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_DIR)/netlist/scan_chain_params.sv)
	$(call four_state_sim,$(SCAN_SHIFT_DIR)/netlist/files.f,scan_shift_tb,$(SCAN_SHIFT_DIR)/netlist/sim.log)
	@sed -n '/^chain /,/^SCAN SHIFT/p' $(SCAN_SHIFT_DIR)/netlist/sim.log
	@grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/netlist/sim.log || \
		{ tail -30 $(SCAN_SHIFT_DIR)/netlist/sim.log; echo 'scan shift: no pass line'; exit 1; }

# ============================================================================
# Broken chain
# ============================================================================

# Both checks must fail on a copy of the netlist with two scan data pins of
# one chain swapped. The simulation keeps the latencies of the intact chains.
scan-shift-broken: $(SCAN_SHIFT_TRACER) $(RESET_CHECK_QUIET) $(SCAN_SHIFT_TB)
	@mkdir -p $(SCAN_SHIFT_DIR)/broken/intact
	$(call scan_trace,$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_DIR)/broken/intact) > $(SCAN_SHIFT_DIR)/broken/intact/trace.log
	$(SCAN_CHAINS) break $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_DIR)/broken/broken.v --chain $(SCAN_BROKEN_CHAIN)
	@if $(call scan_trace,$(SCAN_SHIFT_DIR)/broken/broken.v,$(SCAN_SHIFT_DIR)/broken) > $(SCAN_SHIFT_DIR)/broken/trace.log; then \
		echo 'scan shift: the tracer passed a broken chain'; exit 1; fi
	@grep -E 'error|FAIL' $(SCAN_SHIFT_DIR)/broken/trace.log
	$(call scan_shift_files,broken,$(SCAN_SHIFT_DIR)/broken/broken.v,$(SCAN_SHIFT_DIR)/broken/intact/scan_chain_params.sv)
	@if ( $(call four_state_sim,$(SCAN_SHIFT_DIR)/broken/files.f,scan_shift_tb,$(SCAN_SHIFT_DIR)/broken/sim.log) ) > /dev/null; then \
		echo 'scan shift: the simulation passed a broken chain'; exit 1; fi
	@grep -E '^chain [0-9]+:|ERROR|^SCAN SHIFT' $(SCAN_SHIFT_DIR)/broken/sim.log
	@grep -q '^SCAN SHIFT FAIL' $(SCAN_SHIFT_DIR)/broken/sim.log || \
		{ echo 'scan shift: the simulation ended without a verdict'; exit 1; }
	@echo 'scan shift: both checks failed on the broken chain, as they must'
