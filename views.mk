# ============================================================================
# views.mk : hand-off views of the routed block
# ============================================================================

VIEWS_DIR      ?= build/views
VIEWS_FLOW_DIR ?= $(FLOW_DIR)
VIEWS_DB       := $(VIEWS_FLOW_DIR)/7_eco.odb
VIEWS_MODES    := func shift
VIEWS_CORNERS  := ss ff
VIEWS_CHECK    := $(VIEWS_DIR)/check
VIEWS_LOGS     := $(VIEWS_DIR)/logs
VIEWS_STEM     := $(VIEWS_DIR)/$(TOP)
VIEWS_PENDING  ?= signoff/pending
VIEWS_CASES    := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))

CORNER_LIB_ss  = $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CORNER_LIB_ff  = $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),constraints/$(mode).sdc constraints/integration_$(mode).sdc)

VIEWS_LAYOUT := $(VIEWS_STEM).lef $(VIEWS_STEM).v $(VIEWS_STEM).pg.v \
                $(VIEWS_STEM).min.spef $(VIEWS_STEM).max.spef $(VIEWS_CHECK)/harness.v

VIEWS_ALL := $(VIEWS_STEM).gds $(VIEWS_LAYOUT) \
             $(foreach case,$(VIEWS_CASES),$(VIEWS_STEM)_$(case).lib $(VIEWS_STEM)_$(case).insertion.tcl) \
             $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/integration_$(mode).sdc)

VIEWS_RESULTS := $(VIEWS_CHECK)/pins.txt $(foreach case,$(VIEWS_CASES),$(VIEWS_CHECK)/timing_$(case).txt)

# A check result is kept only when the check passes, so a failed check
# runs again at the next call. A check that the pending list names as
# views/CHECK is printed as LISTED and passes.
define views_result
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/check_views.py --pending $(VIEWS_PENDING) $(1) > $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@
endef

# Port timing files are made by pattern rules and must survive the run
.SECONDARY: $(foreach case,$(VIEWS_CASES),$(VIEWS_CHECK)/$(TOP)_$(case).flat_ports.txt $(VIEWS_CHECK)/$(TOP)_$(case).model_ports.txt)

# The last check, which make views asks for
VIEWS_DONE := $(VIEWS_CHECK)/files.txt

$(VIEWS_DONE): $(VIEWS_ALL) $(VIEWS_RESULTS)
	$(call views_result,files $(VIEWS_DIR) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS))

# ============================================================================
# GDS and constraints
# ============================================================================

$(VIEWS_STEM).gds: $(VIEWS_FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

$(VIEWS_DIR)/integration_%.sdc: constraints/integration_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Abstract, netlists and parasitics
# ============================================================================

$(VIEWS_LAYOUT) &: $(VIEWS_DB) flow/views_layout.tcl flow/config.tcl
	@mkdir -p $(VIEWS_LOGS)
	ROUTED_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
		$(call layout,flow/views_layout.tcl,$(VIEWS_DIR),$(VIEWS_FLOW_DIR)/final.v,$(VIEWS_LOGS)/layout.log)

$(VIEWS_CHECK)/pins.txt: $(VIEWS_STEM).lef $(VIEWS_FLOW_DIR)/final.gds $(VIEWS_FLOW_DIR)/final.def scripts/check_views.py
	$(call views_result,pins $(VIEWS_STEM).lef $(VIEWS_FLOW_DIR)/final.gds $(VIEWS_FLOW_DIR)/final.def)

# ============================================================================
# Timing models, one session for each mode and corner
# ============================================================================

# Stem: MODE_CORNER
views_mode   = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS_STEM)_%.lib $(VIEWS_STEM)_%.insertion.tcl $(VIEWS_CHECK)/$(TOP)_%.flat_ports.txt: \
		$(VIEWS_DB) $(VIEWS_STEM).min.spef $(VIEWS_STEM).max.spef $(VIEWS_SDC) \
		flow/views_timing.tcl flow/views_ports.tcl flow/config.tcl
	@mkdir -p $(VIEWS_LOGS)
	MODE=$(call views_mode,$*) CORNER=$(call views_corner,$*) ROUTED_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
		$(call layout,flow/views_timing.tcl,$(VIEWS_DIR),$(VIEWS_FLOW_DIR)/final.v,$(VIEWS_LOGS)/timing_$*.log)

$(VIEWS_CHECK)/$(TOP)_%.model_ports.txt: $(VIEWS_STEM)_%.lib $(VIEWS_STEM)_%.insertion.tcl \
		$(VIEWS_STEM).lef $(VIEWS_CHECK)/harness.v $(VIEWS_SDC) flow/views_check.tcl flow/views_ports.tcl
	MODE=$(call views_mode,$*) CORNER=$(call views_corner,$*) VIEWS_DIR=$(VIEWS_DIR) \
		$(call layout,flow/views_check.tcl,$(VIEWS_DIR),$(VIEWS_CHECK)/harness.v,$(VIEWS_LOGS)/check_$*.log)

$(VIEWS_CHECK)/timing_%.txt: $(VIEWS_CHECK)/$(TOP)_%.model_ports.txt $(VIEWS_CHECK)/$(TOP)_%.flat_ports.txt \
		scripts/check_views.py
	$(call views_result,timing $(VIEWS_DIR) $(call views_mode,$*) $(call views_corner,$*) $(CORNER_LIB_$(call views_corner,$*)))
