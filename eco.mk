# ============================================================================
# eco.mk : functional change on the routed release database
# ============================================================================

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_FLOW     := $(ECO_DIR)/flow
ECO_STAMPS   := $(ECO_DIR)/stamps
ECO_VIEWS    := $(ECO_DIR)/views
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
ECO_RTL      := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_NETLIST  := $(ECO_SYNTH)/$(TOP).v
ECO_SIGNOFF  := signoff/$(TOP)_eco.toml
ECO_TB_FILES := $(sort $(wildcard tb/*.sv tb/*.f tb/models/*))

ECO_GDS_LEFS := $(filter-out $(FLOW_DIR)/lib/%,$(GDS_LEFS)) \
                $(foreach master,$(SRAM_MASTERS),$(ECO_FLOW)/lib/$(master).lef)

.PHONY: eco eco-sources eco-synth eco-check eco-views eco-equivalence

eco: $(ECO_FLOW)/final.gds $(ECO_FLOW)/reports/7_eco_shift.summary.txt $(ECO_NETLIST)

# ============================================================================
# Patched sources
# ============================================================================

# The release's RTL and testbench stay as they are. The change is a pair of
# patches, applied to copies, and a patch that no longer applies exactly
# stops the build.
$(ECO_STAMPS)/sources.sum: $(ECO_PATCHES) $(RTL) $(ECO_TB_FILES) FORCE
	$(content_stamp)

$(ECO_SRC)/sources.sum: $(ECO_STAMPS)/sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < eco/rtl.patch
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < eco/tb.patch
	cp $< $@

eco-sources: $(ECO_SRC)/sources.sum

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The sign-off's equivalence check proves the changed database against this
# netlist. The layout keeps the release's netlist with the change made by
# hand.
$(ECO_STAMPS)/synth.sum: tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(ECO_SRC)/sources.sum FORCE
	$(content_stamp)

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sum
	@mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(TOP),$(ECO_SYNTH),$(FUNC_SDC),$(ECO_RTL))

eco-synth: $(ECO_NETLIST)

# ============================================================================
# Change on the routed database
# ============================================================================

$(ECO_STAMPS)/change.sum: flow/eco_change.tcl $(FLOW_BASE) $(FLOW_DIR)/7_eco.odb FORCE
	$(content_stamp)

$(ECO_FLOW)/7_eco.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v &: $(ECO_STAMPS)/change.sum
	@mkdir -p $(ECO_FLOW)/logs
	RELEASE_DB=$(FLOW_DIR)/7_eco.odb \
		$(call layout,flow/eco_change.tcl,$(ECO_FLOW),$(SYNTH_NETLIST),$(ECO_FLOW)/logs/change.log)
	@cat $(ECO_FLOW)/reports/change.txt

$(ECO_STAMPS)/timing.sum: flow/report.tcl $(FLOW_BASE) $(SHIFT_SDC) $(ECO_FLOW)/7_eco.odb FORCE
	$(content_stamp)

$(ECO_FLOW)/reports/7_eco_shift.summary.txt: $(ECO_STAMPS)/timing.sum
	$(call layout_timing,$(ECO_FLOW),7_eco,func,$(ECO_FLOW)/logs/7_eco_func.log)
	$(call layout_timing,$(ECO_FLOW),7_eco,shift,$(ECO_FLOW)/logs/7_eco_shift.log)
	@cat $(ECO_FLOW)/reports/7_eco_func.summary.txt $(ECO_FLOW)/reports/7_eco_shift.summary.txt

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def scripts/merge_gds.py $(GDS_LAYER_MAP)
	$(PYTHON_EXE) scripts/merge_gds.py $< $@ $(ECO_GDS_LEFS) $(addprefix --gds ,$(GDS_CELLS)) \
		--map $(GDS_LAYER_MAP) --top $(TOP) > $(ECO_FLOW)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/logs/gds.log; exit 1; }
	@tail -7 $(ECO_FLOW)/logs/gds.log

# ============================================================================
# Own checks of the change
# ============================================================================

# Equivalence of the changed database's netlist with the patched RTL, the
# last stage's pass rules, and the hand-off views, whose abstract must equal
# the release's
#
# The equivalence run takes the patched sources by its own variables. The
# synthesis and RTL variables of the release stay as they are, since the
# release's stages would otherwise be rebuilt from the patched netlist.
eco-equivalence: $(ECO_FLOW)/final.v $(ECO_NETLIST)
	$(MAKE) equivalence NETLIST=$(ECO_FLOW)/final.v EQ_RTL="$(ECO_RTL)" EQ_STAGES=$(ECO_SYNTH)/stages \
		EQ_DIR=$(ECO_DIR)/eq

eco-views: $(ECO_FLOW)/final.gds $(ECO_FLOW)/7_eco.odb
	$(MAKE) views VIEWS_FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS)
	$(MAKE) views
	cmp $(VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS)/$(TOP).lef
	@echo "LEF abstract of the change equals the release's"

eco-check: $(ECO_FLOW)/reports/7_eco_shift.summary.txt eco-equivalence
	STAGE=7_eco $(call layout,flow/audit.tcl,$(ECO_FLOW),$(SYNTH_NETLIST),$(ECO_FLOW)/logs/audit.log)
	python3 scripts/check_flow.py $(ECO_FLOW) --stage 7_eco
	$(MAKE) check-capture CAPTURE_FLOW=$(ECO_FLOW)
	python3 scripts/check_floorplan.py $(ECO_FLOW)/final.def --spares-only
