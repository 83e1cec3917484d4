# ============================================================================
# adc.mk : offset-binary ADC change, metal only, on the late change
# ============================================================================

ADC_DIR      := build/adc
ADC_SRC      := $(ADC_DIR)/src
ADC_SYNTH    := $(ADC_DIR)/synth
ADC_FLOW     := $(ADC_DIR)/flow
ADC_STAMPS   := $(ADC_DIR)/stamps
ADC_VIEWS    := $(ADC_DIR)/views
ADC_PATCHES  := adc/rtl.patch adc/tb.patch
ADC_RTL      := $(patsubst rtl/%,$(ADC_SRC)/rtl/%,$(RTL))
ADC_NETLIST  := $(ADC_SYNTH)/$(TOP).v
ADC_SIGNOFF  := signoff/$(TOP)_adc.toml

ADC_GDS_LEFS := $(filter-out $(FLOW_DIR)/lib/%,$(GDS_LEFS)) \
                $(foreach master,$(SRAM_MASTERS),$(ADC_FLOW)/lib/$(master).lef)

.PHONY: adc adc-sources adc-synth adc-check adc-views adc-equivalence

adc: $(ADC_FLOW)/final.gds $(ADC_FLOW)/reports/7_eco_shift.summary.txt $(ADC_NETLIST)

# ============================================================================
# Patched sources
# ============================================================================

# The ADC change stacks on the late change of release 1.2: both pairs of
# patches are applied to copies of the release's RTL and testbench.
$(ADC_STAMPS)/sources.sum: $(ECO_PATCHES) $(ADC_PATCHES) $(RTL) $(ECO_TB_FILES) FORCE
	$(content_stamp)

$(ADC_SRC)/sources.sum: $(ADC_STAMPS)/sources.sum
	rm -rf $(ADC_SRC)
	mkdir -p $(ADC_SRC)
	cp -r rtl tb $(ADC_SRC)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ADC_SRC) < eco/rtl.patch
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ADC_SRC) < eco/tb.patch
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ADC_SRC) < adc/rtl.patch
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ADC_SRC) < adc/tb.patch
	cp $< $@

adc-sources: $(ADC_SRC)/sources.sum

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The equivalence checks prove the changed database against this netlist.
# The layout keeps the base's cells with the change made in metal.
$(ADC_STAMPS)/synth.sum: tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(ADC_SRC)/sources.sum FORCE
	$(content_stamp)

$(ADC_NETLIST): $(ADC_STAMPS)/synth.sum
	@mkdir -p $(ADC_SYNTH)
	$(call synthesize,$(TOP),$(ADC_SYNTH),$(FUNC_SDC),$(ADC_RTL))

adc-synth: $(ADC_NETLIST)

# ============================================================================
# Change on the routed late change
# ============================================================================

$(ADC_STAMPS)/change.sum: flow/eco_adc.tcl $(FLOW_BASE) $(ECO_FLOW)/7_eco.odb FORCE
	$(content_stamp)

$(ADC_FLOW)/7_eco.odb $(ADC_FLOW)/final.def $(ADC_FLOW)/final.v &: $(ADC_STAMPS)/change.sum
	@mkdir -p $(ADC_FLOW)/logs
	BASE_DB=$(ECO_FLOW)/7_eco.odb \
		$(call layout,flow/eco_adc.tcl,$(ADC_FLOW),$(SYNTH_NETLIST),$(ADC_FLOW)/logs/change.log)
	@cat $(ADC_FLOW)/reports/change_paths.txt

$(ADC_STAMPS)/timing.sum: flow/report.tcl $(FLOW_BASE) $(SHIFT_SDC) $(ADC_FLOW)/7_eco.odb FORCE
	$(content_stamp)

$(ADC_FLOW)/reports/7_eco_shift.summary.txt: $(ADC_STAMPS)/timing.sum
	$(call layout_timing,$(ADC_FLOW),7_eco,func,$(ADC_FLOW)/logs/7_eco_func.log)
	$(call layout_timing,$(ADC_FLOW),7_eco,shift,$(ADC_FLOW)/logs/7_eco_shift.log)
	@cat $(ADC_FLOW)/reports/7_eco_func.summary.txt $(ADC_FLOW)/reports/7_eco_shift.summary.txt

$(ADC_FLOW)/final.gds: $(ADC_FLOW)/final.def scripts/merge_gds.py $(GDS_LAYER_MAP)
	$(PYTHON_EXE) scripts/merge_gds.py $< $@ $(ADC_GDS_LEFS) $(addprefix --gds ,$(GDS_CELLS)) \
		--map $(GDS_LAYER_MAP) --top $(TOP) > $(ADC_FLOW)/logs/gds.log 2>&1 \
		|| { tail -20 $(ADC_FLOW)/logs/gds.log; exit 1; }
	@tail -7 $(ADC_FLOW)/logs/gds.log

# ============================================================================
# Own checks of the change
# ============================================================================

# Equivalence with the patched RTL, the last stage's pass rules, and the
# hand-off views, whose abstract must equal the base's
adc-equivalence: $(ADC_FLOW)/final.v $(ADC_NETLIST)
	$(MAKE) equivalence NETLIST=$(ADC_FLOW)/final.v EQ_RTL="$(ADC_RTL)" EQ_STAGES=$(ADC_SYNTH)/stages \
		EQ_DIR=$(ADC_DIR)/eq

adc-views: $(ADC_FLOW)/final.gds $(ADC_FLOW)/7_eco.odb
	$(MAKE) views VIEWS_FLOW_DIR=$(ADC_FLOW) VIEWS_DIR=$(ADC_VIEWS)
	$(MAKE) views
	cmp $(VIEWS_DIR)/$(TOP).lef $(ADC_VIEWS)/$(TOP).lef
	@echo "LEF abstract of the ADC change equals the base's"

adc-check: $(ADC_FLOW)/reports/7_eco_shift.summary.txt adc-equivalence adc-spares adc-spares-faults
	STAGE=7_eco $(call layout,flow/audit.tcl,$(ADC_FLOW),$(SYNTH_NETLIST),$(ADC_FLOW)/logs/audit.log)
	python3 scripts/check_flow.py $(ADC_FLOW) --stage 7_eco
	$(MAKE) check-capture CAPTURE_FLOW=$(ADC_FLOW)

# ============================================================================
# Spare groups of the changed database
# ============================================================================

# The gates that the change used, from its report. The floorplan check's
# spare items judge the routed database with these named, the free
# inverting gates left round each cell among them.
ADC_SPARE_DIR   := $(ADC_DIR)/spares
adc_spare_gates  = awk '/^  capture_/ {print $$3}' $(ADC_FLOW)/reports/change.txt
adc_spare_check  = python3 scripts/check_floorplan.py $(ADC_FLOW)/final.def --spares-only --changed

.PHONY: adc-spares adc-spares-faults

adc-spares: $(ADC_FLOW)/final.def
	@mkdir -p $(ADC_SPARE_DIR)
	gates=$$($(adc_spare_gates)); test $$(echo $$gates | wc -w) -eq 20 || \
		{ echo 'ADC spares: the change report does not name 20 spare gates'; exit 1; }; \
	status=0; $(adc_spare_check) --spare-gates "$$gates" > $(ADC_SPARE_DIR)/spares.txt || status=$$?; \
	cat $(ADC_SPARE_DIR)/spares.txt; exit $$status

# Each bad list of used gates must fail its item: one used gate left out,
# one free gate named as used and a spare register named as a gate fail the
# group item, and a reserve too short the free inverting gates round a cell.
# $(call adc_spare_fault,NAME,GATES EXPRESSION,PATTERN)
define adc_spare_fault
	@gates=$$($(adc_spare_gates)); \
	if $(adc_spare_check) --spare-gates "$(2)" > $(ADC_SPARE_DIR)/$(1).txt 2>&1; then \
		echo 'ADC spares: $(1): the check passed a bad list'; exit 1; fi; \
	grep -E -e '$(3)' $(ADC_SPARE_DIR)/$(1).txt || \
		{ cat $(ADC_SPARE_DIR)/$(1).txt; echo 'ADC spares: $(1): failed, but not with the expected message'; exit 1; }; \
	echo 'ADC spares: $(1): the check failed, as it must'
endef

# A reserve too short: the inverting gates of the reserve's groups and of
# the ten full groups numbered first, those nearest the south-west corner,
# counted as taken as well, as a change that took them would leave the
# hand-off database
adc_reserve_numbers = 00 01 02 03 04 05 06 07 08 09 10 11 12 13 14 15 16 17 18 19
adc_reserve_taken = $(foreach group,$(wordlist 1,10,$(adc_reserve_numbers)),$(foreach gate,inv_2_0 inv_2_1 \
	inv_2_2 inv_2_3 nand2_2_0 nand2_2_1 nor2_2_0 nor2_2_1,spare_g$(group)_$(gate))) \
	$(foreach group,$(adc_reserve_numbers),$(foreach gate,$(addprefix inv_2_,0 1 2 3 4 5 6 7) \
	$(addprefix nand2_2_,0 1 2 3) $(addprefix nor2_2_,0 1 2 3),spare_r$(group)_$(gate)))

adc-spares-faults: $(ADC_FLOW)/final.def
	@mkdir -p $(ADC_SPARE_DIR)
	$(call adc_spare_fault,gate_left_out,$$(echo $$gates | cut -d' ' -f2-),^FAIL +spare_groups .*has an input off its group)
	$(call adc_spare_fault,free_gate_named,$$gates spare_g60_inv_2_0,^FAIL +spare_groups .*spare_g60_inv_2_0 is named as used)
	$(call adc_spare_fault,register_named,$$gates spare_g60_sdfrtp_1_0,^FAIL +spare_groups .*spare_g60_sdfrtp_1_0 is named as a used gate)
	$(call adc_spare_fault,reserve_short,$$gates $(adc_reserve_taken),^FAIL +spare_inverters .* [1-9][0-9]* cells with fewer than 8 within 150 um)

# ============================================================================
# Spare register on a scratch copy of the hand-off database
# ============================================================================

# Joins one spare register to the nearest gated clk_core leaf and chain,
# then runs the clock and chain checks with the register named as used. It
# is no release and writes only under build/spare_register.
SPARE_RUN_REGISTER ?= spare_g52_sdfrtp_1_0
SPARE_RUN          := build/spare_register

.PHONY: spare-register-run

spare-register-run: $(ADC_FLOW)/7_eco.odb flow/spare_register.tcl
	@mkdir -p $(SPARE_RUN)/logs
	HANDOFF_DB=$(ADC_FLOW)/7_eco.odb SPARE_REGISTER=$(SPARE_RUN_REGISTER) \
		$(call layout,flow/spare_register.tcl,$(SPARE_RUN),$(SYNTH_NETLIST),$(SPARE_RUN)/logs/run.log)
	@cat $(SPARE_RUN)/reports/spare_register.txt
	CLOCK_CHECK=fail STAGE=7_eco SPARE_USED='$(SPARE_RUN_REGISTER)' \
		$(call layout,flow/check_clock.tcl,$(SPARE_RUN),$(SYNTH_NETLIST),$(SPARE_RUN)/logs/7_eco_clock.log)
	@cat $(SPARE_RUN)/reports/7_eco_clock.txt
	@mkdir -p $(SPARE_RUN)/scan
	$(call scan_trace,$(SPARE_RUN)/final.v,$(SPARE_RUN)/scan,$(SPARE_RUN_REGISTER))
