# ---------------------------------------------------------------------------
# power.mk    Idle activity of the final netlist in Poppy
# ---------------------------------------------------------------------------

POWER_DIR ?= build/power_idle
IDLE_VCD  ?= $(POWER_DIR)/idle.vcd
IDLE_LOG  ?= $(POWER_DIR)/sim.log

IDLE_BENCH = tests/power/ambd_idle_tb.sv

.PHONY: power-idle-sim

# The bench dumps the window alone, from its start to its end
power-idle-sim: $(LAYOUT_IF_MISSING)
	@mkdir -p $(POWER_DIR) $(CHECK_SCRATCH)
	rm -f $(IDLE_VCD) $(IDLE_LOG)
	$(POPPY_SIM) --top ambd_idle_tb $(BENCH_PERIOD_OPTION) $(IDLE_BENCH) $(CHECK_NETLIST) $(SIM_MODELS) \
	  +vcd=$(IDLE_VCD) 2>&1 | tee $(IDLE_LOG); test $${PIPESTATUS[0]} -eq 0
	@grep -q '^IDLE PASS' $(IDLE_LOG)
	@$(call bench_period,$(IDLE_LOG))
