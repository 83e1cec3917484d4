# ============================================================================
# sram_ports.mk : SRAM port clock gates, wrappers and bad variants
# ============================================================================

ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

SRAM_PORT_DIR      ?= build/sram_ports
SRAM_PORT_TB       := tests/sram_ports/sram_port_harness.sv tests/sram_ports/sram_ports_tb.sv
SRAM_PORT_WRAPPERS := rtl/bank_sram.sv rtl/psdu_sram.sv
SRAM_PORT_CELLS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_PORT_SOURCES  := -DFUNCTIONAL -DUNIT_DELAY= \
                      $(SRAM_PORT_CELLS)/primitives.v \
                      $(SRAM_PORT_CELLS)/sky130_fd_sc_hd.v \
                      tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
                      tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv \
                      rtl/reset_sync.sv \
                      rtl/clock_gate.sv

SRAM_PORT_FAULT_TARGETS := sram-port-fault-read sram-port-fault-write

.PHONY: sram-port-check sram-port-check-faults $(SRAM_PORT_FAULT_TARGETS)

# $(call sram_port_files,NAME,WRAPPERS)
define sram_port_files
	@mkdir -p $(SRAM_PORT_DIR)/$(1)
	@printf '%s\n' $(SRAM_PORT_SOURCES) $(2) $(SRAM_PORT_TB) > $(SRAM_PORT_DIR)/$(1)/files.f
endef

# ============================================================================
# Wrappers as built
# ============================================================================

sram-port-check: $(SRAM_PORT_TB) $(SRAM_PORT_WRAPPERS)
	$(call sram_port_files,rtl,$(SRAM_PORT_WRAPPERS))
	$(call four_state_sim,$(SRAM_PORT_DIR)/rtl/files.f,sram_ports_tb,$(SRAM_PORT_DIR)/rtl/sim.log)
	@grep -E '^(bank|psdu): ' $(SRAM_PORT_DIR)/rtl/sim.log
	@grep '^SRAM PORT CHECK PASS' $(SRAM_PORT_DIR)/rtl/sim.log || \
		{ tail -30 $(SRAM_PORT_DIR)/rtl/sim.log; echo 'sram port check: no pass line'; exit 1; }

# ============================================================================
# Bad variants
# ============================================================================

# A bad variant clears the port's last register after reset instead of
# loading it with the port's enable, so the port's clock stops with its last
# access and ticks only through reset. The bench must fail on it with the
# given fault on both wrappers: $(call sram_port_fault,PORT,MESSAGE)
define sram_port_fault
	@rm -rf $(SRAM_PORT_DIR)/no_$(1)_edge
	@mkdir -p $(SRAM_PORT_DIR)/no_$(1)_edge/rtl
	@for wrapper in $(SRAM_PORT_WRAPPERS); do \
		variant=$(SRAM_PORT_DIR)/no_$(1)_edge/$$wrapper; \
		sed "s/\($(1)_last *<= *\)$(1)_enable;/\11'b0;/" $$wrapper > $$variant; \
		test "$$(diff $$wrapper $$variant | grep -c '^>')" = 1 || { \
			echo "sram port faults: no_$(1)_edge: $$wrapper has no single $(1)_last load to cut"; exit 1; }; \
	done
	$(call sram_port_files,no_$(1)_edge,$(addprefix $(SRAM_PORT_DIR)/no_$(1)_edge/,$(SRAM_PORT_WRAPPERS)))
	@start=$$(date +%s); \
	if ( $(call four_state_sim,$(SRAM_PORT_DIR)/no_$(1)_edge/files.f,sram_ports_tb,$(SRAM_PORT_DIR)/no_$(1)_edge/sim.log) ) \
		> /dev/null; then echo 'sram port faults: no_$(1)_edge: the bench passed a bad variant'; exit 1; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	for name in bank psdu; do \
		grep -E -m 1 "$$name: $(2)" $(SRAM_PORT_DIR)/no_$(1)_edge/sim.log || { \
			tail -20 $(SRAM_PORT_DIR)/no_$(1)_edge/sim.log; \
			echo "sram port faults: no_$(1)_edge: the bench failed, but without the expected fault on $$name"; exit 1; }; \
	done; \
	grep -E -m 1 'SRAM PORT CHECK FAIL: [0-9]+ faults' $(SRAM_PORT_DIR)/no_$(1)_edge/sim.log > /dev/null || { \
		echo 'sram port faults: no_$(1)_edge: the bench ended without its verdict'; exit 1; }; \
	echo "sram port faults: no_$(1)_edge: the bench failed after $$seconds s, as it must"
endef

sram-port-fault-read: $(SRAM_PORT_TB) $(SRAM_PORT_WRAPPERS)
	$(call sram_port_fault,read,port 0 write to address [0-9]+ lands in row [0-9]+ held open by port 1)

sram-port-fault-write: $(SRAM_PORT_TB) $(SRAM_PORT_WRAPPERS)
	$(call sram_port_fault,write,read of address [0-9]+ gave x+)

sram-port-check-faults:
	@failed=0; for target in $(SRAM_PORT_FAULT_TARGETS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { \
			echo "sram port faults: $$target did not pass"; failed=$$((failed + 1)); }; \
	done; \
	echo "sram port faults: $$(( $(words $(SRAM_PORT_FAULT_TARGETS)) - failed )) of $(words $(SRAM_PORT_FAULT_TARGETS)) bad variants failed with their expected fault"; \
	test $$failed -eq 0
