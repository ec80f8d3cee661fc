# ---------------------------------------------------------------------------
# ir.mk    Drop maps and tile figures of a sign-off run
# ---------------------------------------------------------------------------

SIGNOFF_RUN ?= build/signoff/ambd
LAYOUT_DIR  ?= build/final
PYTHON      ?= python3
DIE_SIZE    ?= 2142.24 1364.58
IR_DIR      ?= build/ir
IR_SCRATCH  ?= build/ir-work

# Hot-spot bars are held at the medians of the layout before the grid and
# clock changes (sign-off run R5), so that the changes are judged against
# fixed figures
IR_REFERENCE ?= runs/ir_r5_medians.json

IR_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist \
           RM_IHPSG13_1P_256x64_c2_bm_bist \
           RM_IHPSG13_2P_256x32_c2_bm_bist

IR_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
IR_LEFS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
              $(foreach sram,$(IR_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

IR_TILES = $(PYTHON) scripts/ir_tiles.py --def $(LAYOUT_DIR)/ambd.def \
           --tech-lef $(IR_TECH_LEF) $(addprefix --lef ,$(IR_LEFS))

.PHONY: ir-tiles ir-tiles-fault

# ---------------------------------------------------------------------------
# Maps and tiles
# ---------------------------------------------------------------------------

# The run is read as it stands and never remade from here
ir-tiles:
	@mkdir -p $(IR_DIR)
	$(PYTHON) scripts/ir_map.py --ir $(SIGNOFF_RUN)/ir --die $(DIE_SIZE) --out $(IR_DIR)
	$(IR_TILES) --run $(SIGNOFF_RUN) --out $(IR_DIR) $(if $(IR_REFERENCE),--reference $(IR_REFERENCE)) \
	  2>&1 | tee $(IR_DIR)/ir_tiles.log; exit $${PIPESTATUS[0]}

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# A copy of the run with its VDD pins written in nanometres must find no pin
# on the grid, and one with a broken current row must stop at that file
IR_FAULT = $(IR_SCRATCH)/fault

ir-tiles-fault:
	@rm -rf $(IR_FAULT) && mkdir -p $(IR_FAULT)/offgrid/ir $(IR_FAULT)/broken/ir
	@for case in offgrid broken; do \
	  for item in parasitics power report.json; do ln -s $(abspath $(SIGNOFF_RUN))/$$item $(IR_FAULT)/$$case/$$item; done; \
	  for item in VDD.voltage.csv VDD.current.csv VSS.voltage.csv VSS.current.csv; do \
	    ln -s $(abspath $(SIGNOFF_RUN))/ir/$$item $(IR_FAULT)/$$case/ir/$$item; \
	  done; \
	done
	@rm $(IR_FAULT)/offgrid/ir/VDD.voltage.csv $(IR_FAULT)/broken/ir/VDD.current.csv
	awk -F, -v OFS=, 'NR > 1 { $$4 *= 1000; $$5 *= 1000 } 1' $(SIGNOFF_RUN)/ir/VDD.voltage.csv \
	  > $(IR_FAULT)/offgrid/ir/VDD.voltage.csv
	sed '1000s/,[^,]*$$/,0.0e+00A/' $(SIGNOFF_RUN)/ir/VDD.current.csv > $(IR_FAULT)/broken/ir/VDD.current.csv
	@for case in offgrid broken; do \
	  if $(IR_TILES) --run $(IR_FAULT)/$$case --out $(IR_FAULT)/$$case/out > $(IR_FAULT)/$$case.log 2>&1; then \
	    echo "ir-tiles-fault: the $$case copy passed"; exit 1; \
	  elif ! grep -q '^ir_tiles.py: ' $(IR_FAULT)/$$case.log; then \
	    cat $(IR_FAULT)/$$case.log; echo "ir-tiles-fault: the $$case copy stopped without naming its input"; exit 1; \
	  else \
	    grep '^ir_tiles.py: ' $(IR_FAULT)/$$case.log; \
	  fi; \
	done
	@echo "ir-tiles-fault: both bad copies failed, as they must"
