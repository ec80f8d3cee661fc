# ---------------------------------------------------------------------------
# checks.mk    Scan, X and mutant-run checks in Poppy
# ---------------------------------------------------------------------------

CHECK_DIR     ?= build/checks
CHECK_SCRATCH ?= $(BUILD)/checks-work
LAYOUT_DIR    ?= build/final

CHECK_NETLIST = $(LAYOUT_DIR)/ambd.v
CHECK_LAYOUT  = $(LAYOUT_DIR)/ambd.def

# The layout is made when it is missing but never remade here, so that the
# checks see the layout as it stands and a stale stamp starts no layout run.
LAYOUT_IF_MISSING = $(if $(wildcard $(CHECK_LAYOUT)),,$(CHECK_LAYOUT)) $(if $(wildcard $(CHECK_NETLIST)),,$(CHECK_NETLIST))

CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS  = $(addprefix -v ,$(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CHAINS_FILE = $(CHECK_DIR)/scan/chains.f
TRACE_CHAINS = python3 scripts/scan_chains.py --def $(CHECK_LAYOUT) --plusargs $(CHAINS_FILE) \
               --order $(CHECK_DIR)/scan/chains.txt 2>&1 | tee $(CHECK_DIR)/scan/chains.log; \
               test $${PIPESTATUS[0]} -eq 0

RTL_PACKAGE = $(CHECK_RTL)/ambd_derate_pkg.sv
RTL_FILES   = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(CHECK_RTL)/*.sv)))

# The SRAM models and the UDPs carry no timescale of their own
POPPY_SIM = poppy sim -nospecify --timescale 1ns/1ps +define+FUNCTIONAL \
            --threads 4 --build-threads 4 --cache $(CHECK_SCRATCH)/poppy

# Mutant runs compile and run one testbench run at a time on an RTL copy
MUTANT_SIMULATOR = poppy sim -nospecify --timescale 1ns/1ps +define+FUNCTIONAL --threads 4 --build-threads 4 \
                   -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v
MUTANT_ASSERTION = ^ERROR: (\S+\.sv):(\d+): \[ProcAssertFail\]

XPROP_BENCH = tests/xprop/ambd_xprop_tb.sv

# The X and idle benches take their core period as a parameter of the top
BENCH_PERIOD_OPTION = -G CORE_PERIOD_NS=$(BENCH_CORE_PERIOD)

.PHONY: check-scan check-scan-fault check-xprop check-xprop-fault

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

check-scan: $(LAYOUT_IF_MISSING)
	@mkdir -p $(CHECK_DIR)/scan $(CHECK_SCRATCH)
	$(TRACE_CHAINS)
	$(POPPY_SIM) --top ambd_scan_tb -f $(CHAINS_FILE) tests/scan/ambd_scan_tb.sv $(CHECK_NETLIST) \
	  $(SIM_MODELS) 2>&1 | tee $(CHECK_DIR)/scan/scan.log; test $${PIPESTATUS[0]} -eq 0
	@grep -q '^SCAN PASS' $(CHECK_DIR)/scan/scan.log

# A copy of the netlist with two scan inputs of chain 3 swapped must fail.
# Five flops then form a loop of their own and the chain is five shorter.
check-scan-fault: $(LAYOUT_IF_MISSING)
	@mkdir -p $(CHECK_DIR)/scan $(CHECK_SCRATCH)
	$(TRACE_CHAINS)
	python3 scripts/netlist_fault.py --netlist $(CHECK_NETLIST) --out $(CHECK_SCRATCH)/scan_fault.v \
	  swap-scan --order $(CHECK_DIR)/scan/chains.txt --chain 3 --first 100 --second 105
	@if $(POPPY_SIM) --top ambd_scan_tb -f $(CHAINS_FILE) tests/scan/ambd_scan_tb.sv $(CHECK_SCRATCH)/scan_fault.v \
	    $(SIM_MODELS) > $(CHECK_DIR)/scan/fault.log 2>&1; then \
	  echo "check-scan-fault: the broken chain passed the check"; exit 1; \
	elif ! grep -q 'SCAN FAIL' $(CHECK_DIR)/scan/fault.log; then \
	  tail -20 $(CHECK_DIR)/scan/fault.log; \
	  echo "check-scan-fault: the simulation stopped before the comparison"; exit 1; \
	else \
	  grep -E '^chain 3:|^ +[0-9]+ +[0-9]+|SCAN FAIL' $(CHECK_DIR)/scan/fault.log | head -20; \
	  echo "check-scan-fault: the broken chain failed the check, as it must"; \
	fi

# ---------------------------------------------------------------------------
# Unknown outputs after reset
# ---------------------------------------------------------------------------

check-xprop: $(LAYOUT_IF_MISSING)
	@mkdir -p $(CHECK_DIR)/xprop $(CHECK_SCRATCH)
	$(POPPY_SIM) --top ambd_xprop_tb $(BENCH_PERIOD_OPTION) $(XPROP_BENCH) $(CHECK_NETLIST) $(SIM_MODELS) \
	  2>&1 | tee $(CHECK_DIR)/xprop/netlist.log; test $${PIPESTATUS[0]} -eq 0
	@grep -q '^XPROP PASS' $(CHECK_DIR)/xprop/netlist.log
	@$(call bench_period,$(CHECK_DIR)/xprop/netlist.log)
	$(POPPY_SIM) --top ambd_xprop_tb $(BENCH_PERIOD_OPTION) $(XPROP_BENCH) $(RTL_FILES) $(SIM_MODELS) \
	  2>&1 | tee $(CHECK_DIR)/xprop/rtl.log; test $${PIPESTATUS[0]} -eq 0
	@grep -q '^XPROP PASS' $(CHECK_DIR)/xprop/rtl.log
	@$(call bench_period,$(CHECK_DIR)/xprop/rtl.log)

# A copy of the netlist whose apb_pslverr flop never resets, behind a clock
# gate held shut, must fail. The gate is open in reset in the design, so
# the flop alone would load a known value there.
check-xprop-fault: $(LAYOUT_IF_MISSING)
	@mkdir -p $(CHECK_DIR)/xprop $(CHECK_SCRATCH)
	python3 scripts/netlist_fault.py --netlist $(CHECK_NETLIST) --out $(CHECK_SCRATCH)/xprop_fault.v \
	  tie-reset --port apb_pslverr --shut-gate
	@if $(POPPY_SIM) --top ambd_xprop_tb $(BENCH_PERIOD_OPTION) $(XPROP_BENCH) $(CHECK_SCRATCH)/xprop_fault.v \
	    $(SIM_MODELS) > $(CHECK_DIR)/xprop/fault.log 2>&1; then \
	  echo "check-xprop-fault: the unreset flop passed the check"; exit 1; \
	elif ! grep -q 'XPROP FAIL' $(CHECK_DIR)/xprop/fault.log; then \
	  tail -20 $(CHECK_DIR)/xprop/fault.log; \
	  echo "check-xprop-fault: the simulation stopped before the comparison"; exit 1; \
	else \
	  grep -E ' ns: |X or Z seen|XPROP FAIL' $(CHECK_DIR)/xprop/fault.log; \
	  echo "check-xprop-fault: the unreset flop failed the check, as it must"; \
	fi
	@$(call bench_period,$(CHECK_DIR)/xprop/fault.log)
