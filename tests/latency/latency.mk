# ============================================================================
# latency.mk : pin-to-bin latency at six clock placements
# ============================================================================

ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

LATENCY_DIR        ?= build/latency
LATENCY_LOG        := $(LATENCY_DIR)/latency.log
LATENCY_PLACEMENTS := 6

.PHONY: latency

# The bank write that ends the latency lies inside the design, where the
# sign-off bench may not reach, so this run binds a monitor in under the
# simulator alone. The testbench fails the run on a latency over eleven
# clk_core periods or one that moves between locks, and a placement left
# unmeasured fails it here.
latency: tests/latency/latency.f tests/latency/bin_write_monitor.sv tb/bench.f tb/danburite_rxb_tb.sv $(RTL)
	@mkdir -p $(LATENCY_DIR)
	$(call four_state_sim,tests/latency/latency.f,danburite_rxb_tb,$(LATENCY_LOG))
	@grep '^FIGURE pin_to_bin' $(LATENCY_LOG) || true
	@test "$$(grep -c '^FIGURE pin_to_bin' $(LATENCY_LOG))" -eq $(LATENCY_PLACEMENTS) || \
		{ grep '^BENCH FAIL' $(LATENCY_LOG); echo 'latency: not every placement measured'; exit 1; }
	@grep -q '^BENCH PASS' $(LATENCY_LOG) || { grep '^BENCH FAIL' $(LATENCY_LOG); exit 1; }
