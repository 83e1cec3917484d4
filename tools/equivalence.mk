# ============================================================================
# equivalence.mk : equivalence check of a netlist against the RTL
# ============================================================================
#
# make equivalence NETLIST=FILE proves FILE equal to the RTL (EQ_RTL, with
# the synthesis stages in EQ_STAGES), by default the
# routed netlist. make equivalence-fault plants one fault in a copy of FILE
# and passes only if eqcheck reports it.

NETLIST ?= $(FLOW_DIR)/final.v

EQ_DIR       := build/eq
EQ_WORK       = $(EQ_DIR)/$(basename $(notdir $(NETLIST)))
EQ_STAGES    ?= $(SYNTH_DIR)/stages
EQ_RTL       ?= $(RTL)
EQ_CLOCKS    := clk_core clk_adc clk_mac clk_scan
EQ_CONSTANTS := scan_en=0 test_mode=0
EQ_BUDGET_S  := 300
EQ_THREADS   := 4

EQ_LIBRARIES := \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

# An and2 of the MAC side of the host link, turned into or2
EQ_FAULT ?= u_host_link.u_mac_side._0437_:and2:or2

.PHONY: equivalence equivalence-fault

# ============================================================================
# Run folder
# ============================================================================

# $(call equivalence_inputs,WORK,EXTRA_OPTIONS)
# eqcheck refuses inputs in its own folder and paths through links, so the
# job runs in the resolved WORK folder with its inputs in WORK/in.
define equivalence_inputs
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(1)
	python3 tools/equivalence_job.py --work $(1) --top $(TOP) \
		--netlist $(NETLIST) --stages $(EQ_STAGES) \
		--liberty $(EQ_LIBRARIES) --clocks $(EQ_CLOCKS) \
		--constants $(EQ_CONSTANTS) \
		--budget $(EQ_BUDGET_S) --threads $(EQ_THREADS) $(2)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBRARIES)) \
		--threads $(EQ_THREADS) --findings $(1)/in/ref.findings \
		-o $(1)/in/ref.v $(EQ_RTL) > $(1)/ref.log 2>&1 \
		|| { tail -20 $(1)/ref.log; exit 1; }
endef

# ============================================================================
# Targets
# ============================================================================

# Only exit 0 passes. A budget that runs out ends as 2, no answer.
equivalence: $(NETLIST)
	$(call equivalence_inputs,$(EQ_WORK))
	cd -P $(EQ_WORK) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
		|| { tail -12 eqcheck.out; exit 1; }; }
	@grep -h "Verdict:" $(EQ_WORK)/eqcheck.out

# Exit 1 with the planted cell named is the only pass
equivalence-fault: $(NETLIST)
	$(call equivalence_inputs,$(EQ_WORK)_fault,--fault $(EQ_FAULT))
	cd -P $(EQ_WORK)_fault \
		&& { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; }
	@grep -h -E "Verdict:|suspect:" $(EQ_WORK)_fault/eqcheck.out
	@test "$$(cat $(EQ_WORK)_fault/exit_code)" = 1 \
		|| { echo "planted fault not reported as a difference"; exit 1; }
	@grep -q "suspect: $(firstword $(subst :, ,$(EQ_FAULT))) " $(EQ_WORK)_fault/eqcheck.out \
		|| { echo "difference found away from the planted fault"; exit 1; }
