# ============================================================================
# reset_check.mk : four-state reset check on RTL and netlist
# ============================================================================

ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

RESET_CHECK_DIR     ?= build/resetcheck
RESET_CHECK_RTL_DIR ?= rtl
RESET_CHECK_TB      := tests/reset_check/reset_check_tb.sv
RESET_CHECK_NETLIST ?= $(if $(NETLIST),$(NETLIST),build/synth/danburite_rxb.v)

RESET_CHECK_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RESET_CHECK_SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
RESET_CHECK_QUIET := $(RESET_CHECK_DIR)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                     $(RESET_CHECK_DIR)/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v
RESET_CHECK_MODELS := -DFUNCTIONAL -DUNIT_DELAY= \
                      $(RESET_CHECK_CELLS)/primitives.v \
                      $(RESET_CHECK_CELLS)/sky130_fd_sc_hd.v \
                      $(RESET_CHECK_QUIET)

.PHONY: reset-check reset-check-netlist

# ============================================================================
# SRAM models
# ============================================================================

# The kit's models print every access unless VERBOSE is 0
$(RESET_CHECK_DIR)/sram/%.v: $(RESET_CHECK_SRAMS)/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@.new
	grep -q 'parameter VERBOSE = 0 ;' $@.new
	mv -f $@.new $@

# ============================================================================
# Runs
# ============================================================================

# $(call reset_check_run,NAME,DESIGN_SOURCES)
define reset_check_run
	@mkdir -p $(RESET_CHECK_DIR)/$(1)
	@printf '%s\n' $(RESET_CHECK_MODELS) $(2) $(RESET_CHECK_TB) > $(RESET_CHECK_DIR)/$(1)/files.f
	$(call four_state_sim,$(RESET_CHECK_DIR)/$(1)/files.f,reset_check_tb,$(RESET_CHECK_DIR)/$(1)/sim.log)
	@grep '^RESET CHECK PASS' $(RESET_CHECK_DIR)/$(1)/sim.log || \
		{ tail -30 $(RESET_CHECK_DIR)/$(1)/sim.log; echo 'reset check: no pass line'; exit 1; }
endef

reset-check: $(RESET_CHECK_QUIET) $(RESET_CHECK_TB)
	$(call reset_check_run,rtl,$(sort $(wildcard $(RESET_CHECK_RTL_DIR)/*.sv)))

reset-check-netlist: $(RESET_CHECK_QUIET) $(RESET_CHECK_TB) $(RESET_CHECK_NETLIST)
	$(call reset_check_run,netlist,$(RESET_CHECK_NETLIST))
