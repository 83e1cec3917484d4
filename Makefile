# ============================================================================
# Makefile : synthesis, layout and checks of danburite_rxb
# ============================================================================

TOP       := danburite_rxb
SIGNOFF   := signoff/$(TOP).toml
SYNTH_DIR := build/synth
FLOW_DIR  := build/flow
STAMPS    := build/stamps

RTL           := $(sort $(wildcard rtl/*.sv))
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FUNC_SDC      := constraints/func.sdc
SHIFT_SDC     := constraints/shift.sdc
FLOW_BASE     := flow/setup.tcl flow/config.tcl tools/layout_hooks.tcl $(FUNC_SDC)

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/equivalence.mk
include tests/reset_check/reset_check.mk
include tests/scan_shift/scan_shift.mk
include tests/spares/spares.mk
include tests/sram_ports/sram_ports.mk
include tests/latency/latency.mk

.PHONY: all synth floorplan place place-congestion congestion-breakdown repair-by-unit track-cost density-probe cts groute route gds picture check-floorplan \
	check-clock check-flow early bench mutants coverage cases duty tool-versions power-run power-breakdown power-placed signoff-excerpts FORCE

all: gds

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the sums of its inputs and is rewritten only when they
# change, so a stage is redone for a change of content and never for a
# date alone.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(STAMPS)/synth.sum: tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(RTL) FORCE
	$(content_stamp)

$(STAMPS)/floorplan.sum: flow/floorplan.tcl $(FLOW_BASE) $(SYNTH_NETLIST) FORCE
	$(content_stamp)

$(STAMPS)/pdn.sum: flow/pdn.tcl $(FLOW_BASE) $(FLOW_DIR)/1_floorplan.odb FORCE
	$(content_stamp)

$(STAMPS)/place.sum: flow/place.tcl flow/spares.tcl flow/sweep.tcl $(FLOW_BASE) $(FLOW_DIR)/2_pdn.odb FORCE
	$(content_stamp)

$(STAMPS)/cts.sum: flow/cts.tcl flow/test_mode_repair.tcl flow/sweep.tcl $(FLOW_BASE) $(FLOW_DIR)/3_place.odb FORCE
	$(content_stamp)

$(STAMPS)/groute.sum: flow/groute.tcl flow/congestion.tcl flow/test_mode_repair.tcl flow/sweep.tcl $(FLOW_BASE) $(FLOW_DIR)/4_cts.odb FORCE
	$(content_stamp)

$(STAMPS)/route.sum: flow/droute.tcl $(FLOW_BASE) $(FLOW_DIR)/5_groute.odb FORCE
	$(content_stamp)

$(STAMPS)/eco.sum: flow/eco.tcl $(FLOW_BASE) $(FLOW_DIR)/6_route.odb FORCE
	$(content_stamp)

$(STAMPS)/%_timing.sum: flow/report.tcl $(FLOW_BASE) $(SHIFT_SDC) $(FLOW_DIR)/%.odb FORCE
	$(content_stamp)

# Workload power by group, unit and region, and cell area by kind, from the
# power folder of a sign-off run on the routed base (POWER_RUN)
POWER_RUN ?= build/signoff/power
POWER_DIR := build/power

power-run:
	signoff run $(SIGNOFF) -j 4 --only power --out $(POWER_RUN)

power-breakdown: $(FLOW_DIR)/7_eco.odb flow/power_split.tcl scripts/power_breakdown.py
	@test -f $(POWER_RUN)/power/instances.tsv || { echo "no power table in $(POWER_RUN): make power-run"; exit 1; }
	@mkdir -p $(POWER_DIR)
	POWER_DB=$(FLOW_DIR)/7_eco.odb POWER_SPEF=$(POWER_RUN)/parasitics/tt_025C_1v80.spef \
		POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl POWER_OUT=$(POWER_DIR) \
		$(call layout,flow/power_split.tcl,$(FLOW_DIR),$(SYNTH_NETLIST),$(POWER_DIR)/power_split.log)
	@grep -E '^(TOTAL_MW|REGISTERS|CLOCK_CELLS)' $(POWER_DIR)/power_split.log
	python3 scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv --split $(POWER_DIR) \
		--activity $(POWER_RUN)/activity/activity.tcl --placed-def $(FLOW_DIR)/3_place.def \
		--limits signoff/$(TOP).limits.toml --out $(POWER_DIR)/breakdown.txt

# Estimate of a placed design (PLACED_DEF) with the workload's activity on
# its own netlist. The sign-off's power check runs the workload on it and
# then stops at extraction, since nothing is routed; only its activity file
# is used, with wires estimated from the placement.
PLACED_DEF ?= $(FLOW_DIR)/3_place.def
PLACED_RUN ?= build/signoff/placed
PLACED_DIR ?= build/power_placed

power-placed: $(PLACED_DEF) flow/power_split.tcl scripts/power_breakdown.py
	@mkdir -p $(PLACED_DIR)
	-signoff run signoff/$(TOP)_placed.toml -j 4 --only power --out $(PLACED_RUN) -D placed=$(PLACED_DEF)
	@test -s $(PLACED_RUN)/activity/activity.tcl || { echo "no workload activity in $(PLACED_RUN)"; exit 1; }
	POWER_DB=$(PLACED_DEF) POWER_SPEF= POWER_ACTIVITY=$(PLACED_RUN)/activity/activity.tcl POWER_OUT=$(PLACED_DIR) \
		$(call layout,flow/power_split.tcl,$(FLOW_DIR),$(SYNTH_NETLIST),$(PLACED_DIR)/power_split.log)
	python3 scripts/power_breakdown.py --instances $(PLACED_DIR)/instances.tsv --split $(PLACED_DIR) \
		--activity $(PLACED_RUN)/activity/activity.tcl --placed-def $(PLACED_DEF) \
		--limits signoff/$(TOP).limits.toml --out $(PLACED_DIR)/breakdown.txt

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(TOP),$(SYNTH_DIR),$(FUNC_SDC),$(RTL))
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# ============================================================================
# Layout
# ============================================================================

# Timing of a saved stage in both modes: $(call stage_timing,STAGE)
define stage_timing
	$(call layout_timing,$(FLOW_DIR),$(1),func,$(FLOW_DIR)/logs/$(1)_func.log)
	$(call layout_timing,$(FLOW_DIR),$(1),shift,$(FLOW_DIR)/logs/$(1)_shift.log)
	@cat $(FLOW_DIR)/reports/$(1)_func.summary.txt $(FLOW_DIR)/reports/$(1)_shift.summary.txt
endef

$(FLOW_DIR)/reports/%_shift.summary.txt: $(STAMPS)/%_timing.sum
	$(call stage_timing,$*)

floorplan: $(FLOW_DIR)/2_pdn.odb

$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(FLOW_DIR)/logs
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_DIR)/logs/1_floorplan.log)

$(FLOW_DIR)/2_pdn.odb: $(STAMPS)/pdn.sum
	$(call layout,flow/pdn.tcl,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_DIR)/logs/2_pdn.log)

place: $(FLOW_DIR)/3_place.def $(FLOW_DIR)/reports/3_place_shift.summary.txt

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v &: $(STAMPS)/place.sum
	$(call layout,flow/place.tcl,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_DIR)/logs/3_place.log)
	@cat $(FLOW_DIR)/reports/3_place_regions.txt

# Global route of the placement alone, to judge a floorplan before the trees
place-congestion: $(FLOW_DIR)/3_place.odb flow/place_congestion.tcl flow/congestion.tcl
	$(call layout,flow/place_congestion.tcl,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_DIR)/logs/3_place_congestion.log)
	@grep 'GRT-9038' $(FLOW_DIR)/logs/3_place_congestion.log | tail -1
	@cat $(FLOW_DIR)/reports/3_place_congestion_areas.txt

# Overflow of that global route by area of the floorplan and by placed
# density, and the routing resources that the power grid and macros take
congestion-breakdown: place-congestion flow/congestion_breakdown.tcl flow/congestion_regions.tcl flow/congestion_tiles.tcl
	$(call layout,flow/congestion_breakdown.tcl,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_DIR)/logs/3_place_breakdown.log)
	@cat $(FLOW_DIR)/reports/3_place_congestion_regions.txt
	@sed -n '/^band/,$$p' $(FLOW_DIR)/reports/3_place_congestion_tiles.txt

# Cells that placement repair added, by unit
repair-by-unit: $(FLOW_DIR)/3_place.v scripts/repair_by_unit.py
	python3 scripts/repair_by_unit.py $(FLOW_DIR)/3_place.v $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

track-cost: $(FLOW_DIR)/3_place.odb flow/track_cost.tcl
	@for case in full no_grid no_macros; do \
		TRACK_COST_CASE=$$case $(call layout,flow/track_cost.tcl,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_DIR)/logs/track_cost_$$case.log); \
		echo "$$case:"; grep -A8 'Routing resources analysis' $(FLOW_DIR)/logs/track_cost_$$case.log | tail -n 4; \
	done

# The logic alone, placed at set densities and routed globally (record 2.15)
PROBE_DENSITIES := 50 55 60 65 70 75 80
density-probe: $(SYNTH_NETLIST) flow/density_probe.tcl flow/congestion_tiles.tcl
	@for density in $(PROBE_DENSITIES); do \
		mkdir -p build/probe/$$density; \
		PROBE_DENSITY=0.$$density $(call layout,flow/density_probe.tcl,build/probe/$$density,$(SYNTH_NETLIST),build/probe/$$density/probe.log); \
		echo "$$density%: $$(grep 'Probe: placed' build/probe/$$density/probe.log)"; \
		grep -E 'GRT-9038\] Overflow:' build/probe/$$density/probe.log | tail -n 1; \
	done

cts: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/reports/4_cts_shift.summary.txt

$(FLOW_DIR)/4_cts.odb: $(STAMPS)/cts.sum
	$(call layout,flow/cts.tcl,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_DIR)/logs/4_cts.log)

groute: $(FLOW_DIR)/5_groute.odb $(FLOW_DIR)/reports/5_groute_shift.summary.txt

$(FLOW_DIR)/5_groute.odb: $(STAMPS)/groute.sum
	$(call layout,flow/groute.tcl,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_DIR)/logs/5_groute.log)
	@cat $(FLOW_DIR)/reports/5_groute_areas.txt

route: $(FLOW_DIR)/final.def $(FLOW_DIR)/reports/7_eco_shift.summary.txt

$(FLOW_DIR)/6_route.odb: $(STAMPS)/route.sum
	$(call layout,flow/droute.tcl,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_DIR)/logs/6_route.log)

$(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(STAMPS)/eco.sum
	$(call layout,flow/eco.tcl,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_DIR)/logs/7_eco.log)

# ============================================================================
# GDS
# ============================================================================

# The SRAM LEFs are the run-time copies that the layout was made with. Cell
# layouts are the kit's own.
PYTHON_EXE    ?= python3
PDK_REF       := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM_LEF  := $(FLOW_HOME)/platforms/sky130hd/lef
SRAM_MASTERS  := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
GDS_LAYER_MAP := flow/gds_layers.map

GDS_LEFS  := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef \
             $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
             $(foreach master,$(SRAM_MASTERS),$(FLOW_DIR)/lib/$(master).lef)
GDS_CELLS := $(PDK_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
             $(foreach master,$(SRAM_MASTERS),$(PDK_REF)/sky130_sram_macros/gds/$(master).gds)

.PHONY: gds

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/merge_gds.py $(GDS_LAYER_MAP)
	@mkdir -p $(FLOW_DIR)/logs
	$(PYTHON_EXE) scripts/merge_gds.py $< $@ $(GDS_LEFS) $(addprefix --gds ,$(GDS_CELLS)) \
		--map $(GDS_LAYER_MAP) --top $(TOP) > $(FLOW_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -7 $(FLOW_DIR)/logs/gds.log

# ============================================================================
# Hand-off views
# ============================================================================

include views.mk

# ============================================================================
# Scan capture timing
# ============================================================================

include capture.mk

.PHONY: views

views: $(VIEWS_DONE)

# ============================================================================
# Clock check
# ============================================================================

# make check-clock CLOCK_CHECK=report records missed bounds without failing,
# for a flow run that must go on. CLOCK_STAGE=6_route checks the routed
# database.
CLOCK_STAGE ?= 4_cts
CLOCK_CHECK ?= fail

check-clock: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	@mkdir -p $(FLOW_DIR)/logs
	CLOCK_CHECK=$(CLOCK_CHECK) STAGE=$(CLOCK_STAGE) SPARE_USED='$(SPARE_USED)' \
		$(call layout,flow/check_clock.tcl,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_DIR)/logs/$(CLOCK_STAGE)_clock.log)
	@cat $(FLOW_DIR)/reports/$(CLOCK_STAGE)_clock.txt

# ============================================================================
# Picture and checks
# ============================================================================

picture: doc/layout.png

doc/layout.png: $(FLOW_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< PICTURE=$@ \
		openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# The routed placement with the spare groups marked
.PHONY: picture-spares

picture-spares: doc/layout_spares.png

doc/layout_spares.png: $(FLOW_DIR)/final.def scripts/spare_picture.py
	python3 scripts/spare_picture.py $< $@ $(addprefix --lef ,$(GDS_LEFS))

# ============================================================================
# Spare register on a scratch copy of the routed database
# ============================================================================

# Joins one spare register to the nearest gated clk_core leaf and chain,
# then runs the clock and chain checks with the register named as used. It
# is no release and writes only under build/spare_register.
SPARE_RUN_REGISTER ?= spare_g52_sdfrtp_1_0
SPARE_RUN          := build/spare_register

.PHONY: spare-register-run

spare-register-run: $(FLOW_DIR)/7_eco.odb flow/spare_register.tcl
	@mkdir -p $(SPARE_RUN)/logs
	HANDOFF_DB=$(FLOW_DIR)/7_eco.odb SPARE_REGISTER=$(SPARE_RUN_REGISTER) \
		$(call layout,flow/spare_register.tcl,$(SPARE_RUN),$(SYNTH_NETLIST),$(SPARE_RUN)/logs/run.log)
	@cat $(SPARE_RUN)/reports/spare_register.txt
	CLOCK_CHECK=fail STAGE=7_eco SPARE_USED='$(SPARE_RUN_REGISTER)' \
		$(call layout,flow/check_clock.tcl,$(SPARE_RUN),$(SYNTH_NETLIST),$(SPARE_RUN)/logs/7_eco_clock.log)
	@cat $(SPARE_RUN)/reports/7_eco_clock.txt
	@mkdir -p $(SPARE_RUN)/scan
	$(call scan_trace,$(SPARE_RUN)/final.v,$(SPARE_RUN)/scan,$(SPARE_RUN_REGISTER))

check-floorplan: $(FLOW_DIR)/3_place.def
	python3 scripts/check_floorplan.py $(FLOW_DIR)/3_place.def --spare-used '$(SPARE_USED)'

# Pass rules of the last stage: constraints, wiring, supplies, macros, router
# violations and slack in both modes
check-flow: $(FLOW_DIR)/reports/7_eco_shift.summary.txt
	STAGE=7_eco $(call layout,flow/audit.tcl,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_DIR)/logs/audit.log)
	for corner in slow typical fast; do \
		STAGE=7_eco CORNER=$$corner $(call layout,flow/sram_inputs.tcl,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_DIR)/logs/sram_inputs_$$corner.log); \
	done
	python3 scripts/check_flow.py $(FLOW_DIR) --stage 7_eco

early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF) -j 4 --early $(FLOW_DIR)/3_place.def

bench:
	signoff run $(SIGNOFF) -j 4 --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF) -j 4 --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF) -j 4 --only coverage --out build/signoff/coverage

cases:
	python3 model/make_cases.py

# Share of cycles in which each regional enable is high over the workload.
# The sign-off bench may not look inside the design, so the monitor runs
# under the simulator alone.
duty:
	@mkdir -p build/duty
	$(call duty_run,tb/bench.f,build/duty/workload.log)
	@grep '^FIGURE' build/duty/workload.log

tool-versions:
	@$(tool_versions)

# Nothing that a pattern rule makes is removed as intermediate
.SECONDARY:

# ============================================================================
# Continuous integration
# ============================================================================

# Every target runs, also after a failure, and the run fails if any did.
# The bench checks and the layout share no file, so they run side by side.
OWN_CHECKS := check-floorplan check-flow check-capture check-clock scan-chains scan-shift \
	reset-check reset-check-netlist equivalence
LAYOUT_CI  := synth route gds early $(OWN_CHECKS) check-capture-faults spare-check-faults \
	sram-port-check sram-port-check-faults

.PHONY: ci ci-function ci-layout signoff

ci:
	$(MAKE) -k -j 2 ci-function ci-layout

ci-function:
	$(MAKE) -j 1 -k mutants coverage latency

ci-layout:
	$(MAKE) -j 1 -k $(LAYOUT_CI) CLOCK_STAGE=7_eco NETLIST=$(FLOW_DIR)/final.v

# ============================================================================
# Sign-off
# ============================================================================

# Rebuilds to GDS, builds the hand-off views, runs the project's own checks
# and the whole sign-off command. The sign-off compares its figures with
# runs/signoff.csv. Every part runs, and the target fails if any part
# failed. SIGNOFF_FLAGS passes --release or --record.
SIGNOFF_FLAGS ?=

# Excerpts of the last sign-off run, with the paths of the machine that ran
# it made relative to build/
signoff-excerpts:
	python3 scripts/signoff_excerpts.py build/signoff/full/report.json > build/signoff/excerpts.txt
	@echo "build/signoff/excerpts.txt"

signoff:
	$(MAKE) gds
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) -k $(OWN_CHECKS) CLOCK_STAGE=7_eco NETLIST=$(FLOW_DIR)/final.v || status=1; \
	signoff run $(SIGNOFF) -j 4 $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	exit $$status
