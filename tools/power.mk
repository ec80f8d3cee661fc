# ---------------------------------------------------------------------------
# power.mk    Idle activity of the final netlist in Poppy
# ---------------------------------------------------------------------------

POWER_DIR ?= build/power_idle
IDLE_VCD  ?= $(POWER_DIR)/idle.vcd
IDLE_LOG  ?= $(POWER_DIR)/sim.log

IDLE_SOURCE = tests/power/ambd_idle_tb.sv
IDLE_BENCH  = $(call bench_file,$(IDLE_SOURCE))

.PHONY: power-idle-sim

# The bench dumps the window alone, from its start to its end
power-idle-sim: $(LAYOUT_IF_MISSING)
	@mkdir -p $(POWER_DIR) $(CHECK_SCRATCH)
	rm -f $(IDLE_VCD) $(IDLE_LOG)
	$(call bench_copy,$(IDLE_SOURCE))
	$(POPPY_SIM) --top ambd_idle_tb $(IDLE_BENCH) $(CHECK_NETLIST) $(SIM_MODELS) \
	  +vcd=$(IDLE_VCD) 2>&1 | tee $(IDLE_LOG); test $${PIPESTATUS[0]} -eq 0
	@grep -q '^IDLE PASS' $(IDLE_LOG)
