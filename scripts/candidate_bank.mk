# ---------------------------------------------------------------------------
# candidate_bank.mk    Proofs of the scheduler's candidate_bank mutant
# ---------------------------------------------------------------------------

CHECK_DIR          ?= build/checks
CANDIDATE_BANK_RTL ?= build/revision_2_1/rtl

CANDIDATE_BANK_DIR     = $(CHECK_DIR)/mutants/candidate_bank
CANDIDATE_BANK_TESTS   = tests/mutants/candidate_bank
CANDIDATE_BANK_RTL_USE = ambd_derate_pkg.sv ambd_clock_gate.sv ambd_reset_sync.sv ambd_sched.sv ambd_bmu.sv
CANDIDATE_BANK_SOURCES = tests/mutants/clock_gate_model.sv $(CANDIDATE_BANK_TESTS)/candidate_bank_copy.sv \
                         $(CANDIDATE_BANK_TESTS)/candidate_bank_miter.v $(CANDIDATE_BANK_TESTS)/candidate_bank.sby

CANDIDATE_BANK_CHECKS  = mutant-candidate-bank mutant-candidate-bank-fault mutant-candidate-bank-others \
                         mutant-candidate-bank-trace

.PHONY: $(CANDIDATE_BANK_CHECKS)

# Both copies are taken from the same RTL folder and the second is patched
candidate_bank_stage = rm -rf $(1) && mkdir -p $(1)/reference $(1)/mutant && \
                       cp $(addprefix $(CANDIDATE_BANK_RTL)/,$(CANDIDATE_BANK_RTL_USE)) $(1)/reference/ && \
                       cp $(addprefix $(CANDIDATE_BANK_RTL)/,$(CANDIDATE_BANK_RTL_USE)) $(1)/mutant/ && \
                       cp $(CANDIDATE_BANK_SOURCES) $(1)/ && \
                       patch -s -p1 -d $(1)/mutant -i $(abspath $(2))

# One proof task in a staged folder, which must end in a pass
candidate_bank_prove = cd $(1) && sby -f candidate_bank.sby $(2) > $(2).log 2>&1; status=$$?; \
                       tail -n 3 $(2).log; \
                       if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS' $(2).log; then \
                         echo "$(3): the $(2) task did not pass"; exit 1; fi

# ---------------------------------------------------------------------------
# Specified use
# ---------------------------------------------------------------------------

# With test_mode and scan_en at 0 and the core reset through its
# synchronizer, every output of the scheduler and the branch metric unit
# matches, and read_bank outside reset. The armed task must find a reset
# that parts the copies after a bank-1 candidate, then a soft-bit read.
mutant-candidate-bank:
	@$(call candidate_bank_stage,$(CANDIDATE_BANK_DIR)/mutant,$(CANDIDATE_BANK_TESTS)/candidate_bank_no_reset.patch)
	@$(call candidate_bank_prove,$(CANDIDATE_BANK_DIR)/mutant,proof,mutant-candidate-bank)
	@cd $(CANDIDATE_BANK_DIR)/mutant && if sby -f candidate_bank.sby armed > armed.log 2>&1; then \
	  echo "mutant-candidate-bank: no read followed a parting reset, so the proof shows nothing"; exit 1; \
	elif ! grep -q 'failed assertion candidate_bank_miter.read_after_part' armed.log; then \
	  tail -n 5 armed.log; echo "mutant-candidate-bank: the armed task stopped before a trace"; exit 1; \
	else grep -o 'failed assertion candidate_bank_miter.* step [0-9]*' armed.log; \
	  echo "mutant-candidate-bank: PASS, every output matches in the specified use and a read follows a parting"; fi

# A copy whose candidate_bank follows walk_bank on the free clock must fail
# the same outputs under the same inputs. The invariants of the proof are
# left out, since any other copy breaks them first.
mutant-candidate-bank-fault:
	@$(call candidate_bank_stage,$(CANDIDATE_BANK_DIR)/fault,$(CANDIDATE_BANK_TESTS)/candidate_bank_free_clock.patch)
	@cd $(CANDIDATE_BANK_DIR)/fault && if sby -f candidate_bank.sby outputs > outputs.log 2>&1; then \
	  echo "mutant-candidate-bank-fault: the faulty scheduler passed the proof"; exit 1; \
	elif ! grep -q 'failed assertion candidate_bank_miter.outputs_equal_check' outputs.log; then \
	  tail -n 5 outputs.log; echo "mutant-candidate-bank-fault: the proof stopped before a trace"; exit 1; \
	else grep -o 'failed assertion candidate_bank_miter.* step [0-9]*' outputs.log; \
	  echo "mutant-candidate-bank-fault: the faulty scheduler failed the proof, as it must"; fi

# ---------------------------------------------------------------------------
# Outside the specified use
# ---------------------------------------------------------------------------

# Each of the two conditions dropped alone: scan_en free with the reset
# through the synchronizer, then test_mode free with scan_en at 0, so that
# a reset can end without a clock edge in it
mutant-candidate-bank-others:
	@$(call candidate_bank_stage,$(CANDIDATE_BANK_DIR)/others,$(CANDIDATE_BANK_TESTS)/candidate_bank_no_reset.patch)
	@$(call candidate_bank_prove,$(CANDIDATE_BANK_DIR)/others,scan,mutant-candidate-bank-others)
	@$(call candidate_bank_prove,$(CANDIDATE_BANK_DIR)/others,released,mutant-candidate-bank-others)
	@echo "mutant-candidate-bank-others: PASS, every output matches with either condition dropped"

# With both dropped, a reset released in test mode between two clock edges
# after a bank-1 candidate, then an edge with scan_en at 1, must part an
# output
mutant-candidate-bank-trace:
	@$(call candidate_bank_stage,$(CANDIDATE_BANK_DIR)/trace,$(CANDIDATE_BANK_TESTS)/candidate_bank_no_reset.patch)
	@cd $(CANDIDATE_BANK_DIR)/trace && if sby -f candidate_bank.sby observe > observe.log 2>&1; then \
	  echo "mutant-candidate-bank-trace: no output parted within the bound"; exit 1; \
	elif ! grep -q 'failed assertion candidate_bank_miter.equal_after_part' observe.log; then \
	  tail -n 5 observe.log; echo "mutant-candidate-bank-trace: the run stopped before a trace"; exit 1; \
	else grep -o 'failed assertion candidate_bank_miter.* step [0-9]*' observe.log; \
	  echo "mutant-candidate-bank-trace: the outputs part, trace in $(CANDIDATE_BANK_DIR)/trace/candidate_bank_observe"; fi
