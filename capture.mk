# ============================================================================
# capture.mk : scan capture timing of a routed database
# ============================================================================

# Sign-off times the functional and shift modes. The capture pulse of a
# scan test clocks every domain from clk_scan with the scan enable low, so
# the crossings become paths of one clock: the report times them at both
# corners on the routed database.
CAPTURE_FLOW   ?= $(FLOW_DIR)
CAPTURE_FAULTS := build/capture_faults

.PHONY: check-capture check-capture-faults

check-capture: $(CAPTURE_FLOW)/7_eco.odb constraints/capture.sdc
	@mkdir -p $(CAPTURE_FLOW)/logs
	$(call layout_timing,$(CAPTURE_FLOW),7_eco,capture,$(CAPTURE_FLOW)/logs/7_eco_capture.log)
	python3 scripts/check_capture.py $(CAPTURE_FLOW)

# ============================================================================
# Failure runs
# ============================================================================

# Each bad copy of the capture reports must fail the check with the
# expected line: a negative hold slack, a working register without a
# clock, and a summary cut short.
# $(call capture_fault,NAME,EDIT,PATTERN)
define capture_fault
	@rm -rf $(CAPTURE_FAULTS)/$(1) && mkdir -p $(CAPTURE_FAULTS)/$(1)/reports
	@cp $(CAPTURE_FLOW)/reports/7_eco_capture.* $(CAPTURE_FAULTS)/$(1)/reports/
	cd $(CAPTURE_FAULTS)/$(1)/reports && $(2)
	@if python3 scripts/check_capture.py $(CAPTURE_FAULTS)/$(1) > $(CAPTURE_FAULTS)/$(1)/check.txt 2>&1; then \
		echo 'capture faults: $(1): the check passed a bad input'; exit 1; fi
	@grep -E -e '$(3)' $(CAPTURE_FAULTS)/$(1)/check.txt || { cat $(CAPTURE_FAULTS)/$(1)/check.txt; \
		echo 'capture faults: $(1): the check failed, but not with the expected line'; exit 1; }
	@echo 'capture faults: $(1): the check failed, as it must'
endef

capture_edit_hold      = sed -i -E '2s/^((\S+\s+){4})\S+/\1-0.020/' 7_eco_capture.summary.txt && \
	sed -i -E '0,/slack \(MET\)/s/-?[0-9]+\.[0-9]+(\s+slack) \(MET\)/-0.020\1 (VIOLATED)/' 7_eco_capture.hold_paths.txt
capture_edit_unclocked = sed -i '1a\  u_ingress.u_capture.capture_i[5]$$_DFF_P_/CLK' 7_eco_capture.check_setup.txt
capture_edit_cut       = head -1 7_eco_capture.summary.txt > cut.txt && mv cut.txt 7_eco_capture.summary.txt

check-capture-faults:
	@test -f $(CAPTURE_FLOW)/reports/7_eco_capture.summary.txt || \
		{ echo 'capture faults: run check-capture first'; exit 1; }
	$(call capture_fault,hold,$(capture_edit_hold),^FAIL +capture_hold +worst -0.020)
	$(call capture_fault,unclocked,$(capture_edit_unclocked),^FAIL +capture_unclocked .*1 of them not of a spare)
	$(call capture_fault,cut,$(capture_edit_cut),^FAIL +capture_ran .*summary not understood)
