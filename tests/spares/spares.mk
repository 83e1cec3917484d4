# ============================================================================
# spares.mk : spare register checks on bad layout copies
# ============================================================================

# Spare registers that a change has put to work, by instance name
SPARE_USED ?=

SPARE_FAULT_DIR  ?= build/spares
SPARE_FAULTS     := python3 tests/spares/spare_faults.py
SPARE_REGISTER   ?= spare_g00_sdfrtp_1_0
SPARE_RENAMED    ?= spare_g00_sdfrtp_1_9
SPARE_PLACED_DEF ?= $(FLOW_DIR)/3_place.def
SPARE_NETLIST    ?= $(SCAN_SHIFT_NETLIST)

# The bad copies for the clock check are made from the tree's database,
# since extraction refuses a routed one whose changed pins lost their wires
SPARE_CLOCK_STAGE ?= 4_cts
SPARE_CLOCK_DB    ?= $(FLOW_DIR)/$(SPARE_CLOCK_STAGE).odb

SPARE_FAULT_TARGETS := spare-fault-clock-joined spare-fault-clock-renamed spare-fault-clock-gate \
	spare-fault-floorplan-group spare-fault-floorplan-enable spare-fault-floorplan-renamed \
	spare-fault-chain-stitched spare-fault-chain-renamed

.PHONY: spare-check-faults spare-check-used spare-check-leaf $(SPARE_FAULT_TARGETS)

# $(call spare_input,FILE)
define spare_input
	@test -f $(1) || { echo 'spare faults: input $(1) is missing'; exit 1; }
endef

# $(call spare_folder,NAME)
define spare_folder
	@rm -rf $(SPARE_FAULT_DIR)/$(1)
	@mkdir -p $(SPARE_FAULT_DIR)/$(1)
endef

# The check must fail on the bad copy and write a line that matches the
# pattern: $(call spare_expect,NAME,CHECK,OUTPUT,PATTERN). The check runs in
# a subshell, because the layout call ends its shell when the tool fails.
define spare_expect
	@if ( $(2) ) > $(SPARE_FAULT_DIR)/$(1)/run.log 2>&1; then \
		echo 'spare faults: $(1): the check passed a bad input'; exit 1; fi
	@grep -E -e '$(strip $(4))' $(strip $(3)) || { tail -20 $(SPARE_FAULT_DIR)/$(1)/run.log; \
		echo 'spare faults: $(1): the check failed, but not with the expected message'; exit 1; }
	@echo 'spare faults: $(1): the check failed, as it must'
endef

# $(call spare_clock_check,NAME,USED)
spare_clock_check = CLOCK_CHECK=fail STAGE=$(SPARE_CLOCK_STAGE) SPARE_USED='$(2)' \
	$(call layout,flow/check_clock.tcl,$(SPARE_FAULT_DIR)/$(1),$(SYNTH_NETLIST),$(SPARE_FAULT_DIR)/$(1)/check.log)

# $(call spare_database,NAME,FAULT)
spare_database = SPARE_FAULT=$(2) FAULT_INPUT=$(SPARE_CLOCK_DB) FAULT_OUTPUT=$(SPARE_FAULT_DIR)/$(1)/$(SPARE_CLOCK_STAGE).odb \
	SPARE_FAULT_REGISTER=$(SPARE_REGISTER) SPARE_FAULT_NAME=$(SPARE_RENAMED) \
	$(call layout,tests/spares/spare_faults.tcl,$(SPARE_FAULT_DIR)/$(1),$(SYNTH_NETLIST),$(SPARE_FAULT_DIR)/$(1)/edit.log)

spare_floorplan_check = python3 scripts/check_floorplan.py $(1) --spare-used '$(2)'

spare-check-faults:
	@status=0; for target in $(SPARE_FAULT_TARGETS); do \
		$(MAKE) --no-print-directory $$target || { echo "spare faults: $$target did not pass"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo 'spare faults: every check failed on its bad input'; fi; \
	exit $$status

# ============================================================================
# Clock check
# ============================================================================

spare-fault-clock-joined:
	$(call spare_input,$(SPARE_CLOCK_DB))
	$(call spare_folder,clock_joined)
	$(call spare_database,clock_joined,clock)
	@grep '^Spare fault' $(SPARE_FAULT_DIR)/clock_joined/edit.log
	$(call spare_expect,clock_joined,$(call spare_clock_check,clock_joined,$(SPARE_USED)),\
		$(SPARE_FAULT_DIR)/clock_joined/reports/$(SPARE_CLOCK_STAGE)_clock.txt,\
		^FAULT spare register $(SPARE_REGISTER) is not in SPARE_USED: clocked by)

spare-fault-clock-renamed:
	$(call spare_input,$(SPARE_CLOCK_DB))
	$(call spare_folder,clock_renamed)
	$(call spare_database,clock_renamed,rename)
	@grep '^Spare fault' $(SPARE_FAULT_DIR)/clock_renamed/edit.log
	$(call spare_expect,clock_renamed,$(call spare_clock_check,clock_renamed,$(SPARE_USED)),\
		$(SPARE_FAULT_DIR)/clock_renamed/reports/$(SPARE_CLOCK_STAGE)_clock.txt,\
		^FAULT spare register $(SPARE_RENAMED) is not in SPARE_USED: clocked by)

# The spare is fully joined, but on the leaf of a register behind another
# regional gate than its nearest gated register's. Group 52's register
# stands 5.6 um from a register of the configuration gate and 18.1 um from
# one of the north correlator's, the mistake that the spare-register
# procedure once made.
SPARE_GATE_REGISTER ?= spare_g52_sdfrtp_1_0

spare-fault-clock-gate spare-check-leaf: SPARE_REGISTER = $(SPARE_GATE_REGISTER)

spare-fault-clock-gate:
	$(call spare_input,$(SPARE_CLOCK_DB))
	$(call spare_folder,clock_gate)
	$(call spare_database,clock_gate,gate)
	@grep '^Spare fault' $(SPARE_FAULT_DIR)/clock_gate/edit.log
	$(call spare_expect,clock_gate,$(call spare_clock_check,clock_gate,$(SPARE_USED) $(SPARE_REGISTER)),\
		$(SPARE_FAULT_DIR)/clock_gate/reports/$(SPARE_CLOCK_STAGE)_clock.txt,\
		^FAULT used spare register $(SPARE_REGISTER) is behind u_gate_[a-z_]+\.u_cell. not behind u_gate_)

# ============================================================================
# Floorplan check
# ============================================================================

# The check may fail on the intact layout already, so the copy without the
# group must leave more cells out of reach than the intact layout does
SPARE_BEYOND = sed -n 's/^[A-Z]* *spare_reach .* \([0-9][0-9]*\) cells beyond .*/\1/p'

spare-fault-floorplan-group:
	$(call spare_input,$(SPARE_PLACED_DEF))
	$(call spare_folder,floorplan_group)
	$(SPARE_FAULTS) drop-group $(SPARE_PLACED_DEF) $(SPARE_FAULT_DIR)/floorplan_group/3_place.def
	@$(call spare_floorplan_check,$(SPARE_PLACED_DEF),$(SPARE_USED)) > $(SPARE_FAULT_DIR)/floorplan_group/intact.txt || true
	$(call spare_expect,floorplan_group,\
		$(call spare_floorplan_check,$(SPARE_FAULT_DIR)/floorplan_group/3_place.def,$(SPARE_USED)),\
		$(SPARE_FAULT_DIR)/floorplan_group/run.log,^FAIL +spare_reach)
	@intact=$$($(SPARE_BEYOND) $(SPARE_FAULT_DIR)/floorplan_group/intact.txt); \
	bad=$$($(SPARE_BEYOND) $(SPARE_FAULT_DIR)/floorplan_group/run.log); \
	echo "spare faults: floorplan_group: $$bad cells out of reach, $$intact on the intact layout"; \
	test -n "$$intact" && test -n "$$bad" && test "$$bad" -gt "$$intact" || \
		{ echo 'spare faults: floorplan_group: the removed group left no more cells out of reach'; exit 1; }

spare-fault-floorplan-enable:
	$(call spare_input,$(SPARE_PLACED_DEF))
	$(call spare_folder,floorplan_enable)
	$(SPARE_FAULTS) move-enable $(SPARE_PLACED_DEF) $(SPARE_FAULT_DIR)/floorplan_enable/3_place.def --register $(SPARE_REGISTER)
	$(call spare_expect,floorplan_enable,\
		$(call spare_floorplan_check,$(SPARE_FAULT_DIR)/floorplan_enable/3_place.def,$(SPARE_USED)),\
		$(SPARE_FAULT_DIR)/floorplan_enable/run.log,\
		^FAIL +scan_enable .*$(SPARE_REGISTER) not in SPARE_USED: SCE from scan_en)

spare-fault-floorplan-renamed:
	$(call spare_input,$(SPARE_PLACED_DEF))
	$(call spare_folder,floorplan_renamed)
	$(SPARE_FAULTS) rename-def $(SPARE_PLACED_DEF) $(SPARE_FAULT_DIR)/floorplan_renamed/3_place.def --name $(SPARE_RENAMED)
	$(call spare_expect,floorplan_renamed,\
		$(call spare_floorplan_check,$(SPARE_FAULT_DIR)/floorplan_renamed/3_place.def,$(SPARE_USED)),\
		$(SPARE_FAULT_DIR)/floorplan_renamed/run.log,\
		^FAIL +scan_enable .*$(SPARE_RENAMED) not in SPARE_USED: CLK from)

# ============================================================================
# Chain check
# ============================================================================

spare-fault-chain-stitched:
	$(call spare_input,$(SPARE_NETLIST))
	$(call spare_folder,chain_stitched/intact)
	@$(call scan_trace,$(SPARE_NETLIST),$(SPARE_FAULT_DIR)/chain_stitched/intact) > $(SPARE_FAULT_DIR)/chain_stitched/intact/trace.log || \
		{ tail -20 $(SPARE_FAULT_DIR)/chain_stitched/intact/trace.log; echo 'spare faults: chain_stitched: the intact netlist fails the trace'; exit 1; }
	$(SPARE_FAULTS) stitch $(SPARE_NETLIST) $(SPARE_FAULT_DIR)/chain_stitched/stitched.v --register $(SPARE_REGISTER) \
		--order $(SPARE_FAULT_DIR)/chain_stitched/intact/scan_chain_order.txt --chain $(SCAN_BROKEN_CHAIN)
	$(call spare_expect,chain_stitched,\
		$(call scan_trace,$(SPARE_FAULT_DIR)/chain_stitched/stitched.v,$(SPARE_FAULT_DIR)/chain_stitched),\
		$(SPARE_FAULT_DIR)/chain_stitched/run.log,\
		spare register $(SPARE_REGISTER) is not in SPARE_USED: on chain $(SCAN_BROKEN_CHAIN))

spare-fault-chain-renamed:
	$(call spare_input,$(SPARE_NETLIST))
	$(call spare_folder,chain_renamed)
	$(SPARE_FAULTS) rename-netlist $(SPARE_NETLIST) $(SPARE_FAULT_DIR)/chain_renamed/renamed.v --name $(SPARE_RENAMED)
	$(call spare_expect,chain_renamed,\
		$(call scan_trace,$(SPARE_FAULT_DIR)/chain_renamed/renamed.v,$(SPARE_FAULT_DIR)/chain_renamed),\
		$(SPARE_FAULT_DIR)/chain_renamed/run.log,\
		spare register $(SPARE_RENAMED) is not in SPARE_USED: on chain)

# ============================================================================
# Used spare
# ============================================================================

# A spare register that takes over a working register's nets must pass
# every check once it is named in SPARE_USED. The floorplan check is held
# only to its scan and group items, since the other items judge the layout.
spare-check-used:
	$(call spare_input,$(SPARE_CLOCK_DB))
	$(call spare_input,$(SPARE_PLACED_DEF))
	$(call spare_input,$(SPARE_NETLIST))
	$(call spare_folder,used)
	$(call spare_database,used,use)
	@grep '^Spare use' $(SPARE_FAULT_DIR)/used/edit.log
	$(call spare_clock_check,used,$(SPARE_USED) $(SPARE_REGISTER))
	@grep -E '^(Spare|Used) |^Result' $(SPARE_FAULT_DIR)/used/reports/$(SPARE_CLOCK_STAGE)_clock.txt
	$(SPARE_FAULTS) use-def $(SPARE_PLACED_DEF) $(SPARE_FAULT_DIR)/used/3_place.def --register $(SPARE_REGISTER)
	@$(call spare_floorplan_check,$(SPARE_FAULT_DIR)/used/3_place.def,$(SPARE_USED) $(SPARE_REGISTER)) \
		> $(SPARE_FAULT_DIR)/used/floorplan.txt || true
	@for item in scan_flops scan_enable scan_chain_count scan_chain_domains spare_groups; do \
		if grep -qE "^PASS +$$item " $(SPARE_FAULT_DIR)/used/floorplan.txt; then \
			grep -E "^PASS +$$item " $(SPARE_FAULT_DIR)/used/floorplan.txt | cut -c1-160; \
		else grep -E " $$item " $(SPARE_FAULT_DIR)/used/floorplan.txt; echo "spare use: $$item failed"; exit 1; fi; \
	done
	$(SPARE_FAULTS) use-netlist $(SPARE_NETLIST) $(SPARE_FAULT_DIR)/used/used.v --register $(SPARE_REGISTER)
	$(call scan_trace,$(SPARE_FAULT_DIR)/used/used.v,$(SPARE_FAULT_DIR)/used/trace,$(SPARE_USED) $(SPARE_REGISTER)) \
		> $(SPARE_FAULT_DIR)/used/trace.log || { tail -20 $(SPARE_FAULT_DIR)/used/trace.log; exit 1; }
	@grep -E '^(Spare|Used) |^SCAN CHAINS' $(SPARE_FAULT_DIR)/used/trace.log
	@echo 'spare use: every check passed the used spare register'

# The same join as spare-fault-clock-gate, on the leaf of the nearest gated
# register, must pass the clock check
spare-check-leaf:
	$(call spare_input,$(SPARE_CLOCK_DB))
	$(call spare_folder,leaf)
	$(call spare_database,leaf,leaf)
	@grep '^Spare use' $(SPARE_FAULT_DIR)/leaf/edit.log
	$(call spare_clock_check,leaf,$(SPARE_USED) $(SPARE_REGISTER))
	@grep -E '^(Spare|Used) |^Result' $(SPARE_FAULT_DIR)/leaf/reports/$(SPARE_CLOCK_STAGE)_clock.txt
	@echo 'spare use: the clock check passed the spare register on its nearest leaf'
