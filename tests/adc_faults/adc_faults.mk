# ============================================================================
# adc_faults.mk : ADC change stop conditions on bad inputs
# ============================================================================

ADC_FAULT_DIR    ?= build/adc_faults
ADC_FAULT_BASE   ?= $(ECO_FLOW)/7_eco.odb
ADC_FAULT_CHANGE := flow/eco_adc.tcl
ADC_FAULT_BIT    ?= capture_i[5]
ADC_FAULT_LEFT   ?= 19
ADC_FAULT_EDIT   := tests/adc_faults/fault_database.tcl
ADC_FAULT_PLANT  := python3 tests/adc_faults/fault_script.py

# Sign bit in a message pattern, and a comma for call arguments
ADC_FAULT_BIT_PATTERN = $(subst ],\],$(subst [,\[,$(ADC_FAULT_BIT)))
adc_fault_comma := ,

ADC_FAULT_TARGETS := adc-fault-register adc-fault-spares adc-fault-output adc-fault-buffer \
	adc-fault-loads adc-fault-drc adc-fault-antenna adc-fault-added adc-fault-moved \
	adc-fault-removed

.PHONY: adc-check-faults $(ADC_FAULT_TARGETS)

# ============================================================================
# Macros
# ============================================================================

# Inputs of every case
define adc_fault_inputs
	@for input in $(ADC_FAULT_BASE) $(SYNTH_NETLIST) $(ADC_FAULT_CHANGE); do \
		test -f $$input || { echo "adc faults: input $$input is missing"; exit 1; }; done
endef

# $(call adc_fault_folder,NAME)
define adc_fault_folder
	@rm -rf $(ADC_FAULT_DIR)/$(1)
	@mkdir -p $(ADC_FAULT_DIR)/$(1)/flow
endef

# The change must stop on the bad input with the message:
# $(call adc_fault_expect,NAME,DATABASE,SCRIPT,MESSAGE). The change runs in
# a subshell, because the layout call ends its shell when the tool fails.
define adc_fault_expect
	@start=$$(date +%s); \
	if ( BASE_DB=$(2) $(call layout,$(3),$(ADC_FAULT_DIR)/$(1)/flow,$(SYNTH_NETLIST),$(ADC_FAULT_DIR)/$(1)/change.log) ) \
		> $(ADC_FAULT_DIR)/$(1)/run.log 2>&1; then \
		echo 'adc faults: $(1): the change passed a bad input'; exit 1; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E -e '^ADC change: FAIL $(strip $(4))$$' $(ADC_FAULT_DIR)/$(1)/change.log || { \
		tail -20 $(ADC_FAULT_DIR)/$(1)/change.log; \
		echo "adc faults: $(1): the change failed after $$seconds s, but not with the expected message"; exit 1; }; \
	echo "adc faults: $(1): the change stopped after $$seconds s, as it must"
endef

# Fault in a copy of the input database: $(call adc_fault_in_database,NAME,MESSAGE)
define adc_fault_in_database
	$(call adc_fault_folder,$(1))
	$(adc_fault_inputs)
	ADC_FAULT=$(1) ADC_FAULT_BIT='$(ADC_FAULT_BIT)' ADC_FAULT_LEFT=$(ADC_FAULT_LEFT) \
		FAULT_INPUT=$(ADC_FAULT_BASE) FAULT_OUTPUT=$(ADC_FAULT_DIR)/$(1)/7_eco.odb \
		$(call layout,$(ADC_FAULT_EDIT),$(ADC_FAULT_DIR)/$(1)/flow,$(SYNTH_NETLIST),$(ADC_FAULT_DIR)/$(1)/edit.log)
	@grep '^ADC fault' $(ADC_FAULT_DIR)/$(1)/edit.log
	$(call adc_fault_expect,$(1),$(ADC_FAULT_DIR)/$(1)/7_eco.odb,$(ADC_FAULT_CHANGE),$(2))
endef

# Fault in a copy of the change script: $(call adc_fault_in_script,NAME,MESSAGE)
define adc_fault_in_script
	$(call adc_fault_folder,$(1))
	$(adc_fault_inputs)
	$(ADC_FAULT_PLANT) $(1) $(ADC_FAULT_CHANGE) $(ADC_FAULT_DIR)/$(1)/eco_adc.tcl
	$(call adc_fault_expect,$(1),$(ADC_FAULT_BASE),$(ADC_FAULT_DIR)/$(1)/eco_adc.tcl,$(2))
	@grep '^ADC fault' $(ADC_FAULT_DIR)/$(1)/change.log
endef

adc-check-faults:
	@failed=0; for target in $(ADC_FAULT_TARGETS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { \
			echo "adc faults: $$target did not pass"; failed=$$((failed + 1)); }; \
	done; \
	echo "adc faults: $$(( $(words $(ADC_FAULT_TARGETS)) - failed )) of $(words $(ADC_FAULT_TARGETS)) checks stopped the change on their bad input"; \
	test $$failed -eq 0

# ============================================================================
# Faults in the input database
# ============================================================================

# Each of these is a real bad database, planted on a copy of the change's
# input, and the change stops on it before it routes.

# The sign bit's capture register is renamed
adc-fault-register:
	$(call adc_fault_in_database,register,capture register $(ADC_FAULT_BIT_PATTERN) not found)

# The output of every free spare inverting gate but ADC_FAULT_LEFT is tied
# to one dummy net
adc-fault-spares:
	$(call adc_fault_in_database,spares,$(ADC_FAULT_LEFT) free spare gates for 20 sign bits)

# The capture register's Q is taken off its net
adc-fault-output:
	$(call adc_fault_in_database,output,$(ADC_FAULT_BIT_PATTERN) drives no net)

# A new buf_2 on the Q net drives the scan data pin that the net fed
adc-fault-buffer:
	$(call adc_fault_in_database,buffer,$(ADC_FAULT_BIT_PATTERN) reaches a scan data pin behind buffer adc_fault_buffer)

# Every load of the Q net but the scan data pin moves to a new net
adc-fault-loads:
	$(call adc_fault_in_database,loads,$(ADC_FAULT_BIT_PATTERN) has no load besides the scan path)

# ============================================================================
# Faults in a copy of the change script
# ============================================================================

# Router violations, antenna faults and changed base cells arise only in
# the change's own route, after its input was read. Each is therefore
# planted as one line in a copy of the script at the point of its check,
# and the copy runs on the intact input, route and all.

# A violation is appended to the router's report before it is read
adc-fault-drc:
	$(call adc_fault_in_script,drc,the router left violations$(adc_fault_comma) see 7_eco_drc\.rpt)

# The longest routed net with one driver and one load loses its driver
# before the antenna check, which leaves its wire on a gate alone
adc-fault-antenna:
	$(call adc_fault_in_script,antenna,antenna violations after the route)

# A buf_2 is created after the placement check
adc-fault-added:
	$(call adc_fault_in_script,added,the base layers changed: \{added adc_fault_added\})

# The first placed cell that is no spare moves one site after the placement check
adc-fault-moved:
	$(call adc_fault_in_script,moved,the base layers changed: \{moved or resized [^ ]+\})

# The same cell is removed after the placement check
adc-fault-removed:
	$(call adc_fault_in_script,removed,the base layers changed: \{removed [^ ]+\})
