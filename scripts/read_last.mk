# ---------------------------------------------------------------------------
# read_last.mk    Proofs of the collar read_last mutant
# ---------------------------------------------------------------------------

CHECK_DIR     ?= build/checks
READ_LAST_RTL ?= build/revision_2_1/rtl

READ_LAST_DIR     = $(CHECK_DIR)/mutants/read_last
READ_LAST_TESTS   = tests/mutants/read_last
READ_LAST_RTL_USE = ambd_clock_gate.sv ambd_mbist_collar.sv ambd_mbist.sv
READ_LAST_SOURCES = tests/mutants/clock_gate_model.sv $(READ_LAST_TESTS)/read_last_copy.sv \
                    $(READ_LAST_TESTS)/read_last_miter.v $(READ_LAST_TESTS)/read_last.sby

READ_LAST_CHECKS  = mutant-read-last mutant-read-last-fault mutant-read-last-others mutant-read-last-trace

.PHONY: mutant-read-last mutant-read-last-fault mutant-read-last-others mutant-read-last-trace

# Both copies are taken from the same RTL folder and the second is patched
read_last_stage = rm -rf $(1) && mkdir -p $(1)/reference $(1)/mutant && \
                  cp $(addprefix $(READ_LAST_RTL)/,$(READ_LAST_RTL_USE)) $(1)/reference/ && \
                  cp $(addprefix $(READ_LAST_RTL)/,$(READ_LAST_RTL_USE)) $(1)/mutant/ && \
                  cp $(READ_LAST_SOURCES) $(1)/ && \
                  patch -s -p1 -d $(1)/mutant -i $(abspath $(2))

# ---------------------------------------------------------------------------
# Specified use
# ---------------------------------------------------------------------------

# done and fail match from a start pulse seen with mode at 1 until mode
# falls, and the SRAM ports always. The armed task must find done at 1 in
# both copies inside that window.
mutant-read-last:
	@$(call read_last_stage,$(READ_LAST_DIR)/mutant,$(READ_LAST_TESTS)/read_last_inverted.patch)
	cd $(READ_LAST_DIR)/mutant && sby -f read_last.sby proof > proof.log 2>&1; status=$$?; \
	tail -n 3 proof.log; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS' proof.log; then \
	  echo "mutant-read-last: the proof did not pass"; exit 1; fi
	cd $(READ_LAST_DIR)/mutant && if sby -f read_last.sby armed > armed.log 2>&1; then \
	  echo "mutant-read-last: done never rose inside the window, so the proof shows nothing"; exit 1; \
	elif ! grep -q 'failed assertion read_last_miter.done_watched' armed.log; then \
	  tail -n 5 armed.log; echo "mutant-read-last: the armed task stopped before a trace"; exit 1; \
	else grep -o 'failed assertion read_last_miter.* step [0-9]*' armed.log; \
	  echo "mutant-read-last: PASS, done and fail match in the specified use and done rises in it"; fi

# A copy with collar 4's read_done inverted must fail the same outputs under
# the same inputs. The invariants of the proof are left out, since any
# other copy breaks them first.
mutant-read-last-fault:
	@$(call read_last_stage,$(READ_LAST_DIR)/fault,$(READ_LAST_TESTS)/read_done_inverted.patch)
	@cd $(READ_LAST_DIR)/fault && if sby -f read_last.sby outputs > outputs.log 2>&1; then \
	  echo "mutant-read-last-fault: the faulty collar passed the proof"; exit 1; \
	elif ! grep -q 'failed assertion read_last_miter.fail_equal' outputs.log; then \
	  tail -n 5 outputs.log; echo "mutant-read-last-fault: the proof stopped before a trace"; exit 1; \
	else grep -o 'failed assertion read_last_miter.* step [0-9]*' outputs.log; \
	  echo "mutant-read-last-fault: the faulty collar failed the proof, as it must"; fi

# ---------------------------------------------------------------------------
# Any use
# ---------------------------------------------------------------------------

# With every input free, fail, the SRAM ports and every register outside
# collar 4's check_last and done match
mutant-read-last-others:
	@$(call read_last_stage,$(READ_LAST_DIR)/others,$(READ_LAST_TESTS)/read_last_inverted.patch)
	cd $(READ_LAST_DIR)/others && sby -f read_last.sby others > others.log 2>&1; status=$$?; \
	tail -n 3 others.log; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS' others.log; then \
	  echo "mutant-read-last-others: the proof did not pass"; exit 1; fi
	@echo "mutant-read-last-others: PASS, only done can part"

# One whole test with mode dropped during element 5's last read, outside
# the specified use, must part the done outputs
mutant-read-last-trace:
	@$(call read_last_stage,$(READ_LAST_DIR)/trace,$(READ_LAST_TESTS)/read_last_inverted.patch)
	@cd $(READ_LAST_DIR)/trace && if sby -f read_last.sby observe > observe.log 2>&1; then \
	  echo "mutant-read-last-trace: done never parted within the test"; exit 1; \
	elif ! grep -q 'failed assertion read_last_miter.done_equal' observe.log; then \
	  tail -n 5 observe.log; echo "mutant-read-last-trace: the run stopped before a trace"; exit 1; \
	else step=$$(grep -o 'failed assertion read_last_miter.done_equal.* step [0-9]*' observe.log | grep -o '[0-9]*$$'); \
	  grep -o 'failed assertion read_last_miter.* step [0-9]*' observe.log; \
	  echo "mutant-read-last-trace: the mutant parts done at step $$step, trace in $(READ_LAST_DIR)/trace/read_last_observe"; fi
