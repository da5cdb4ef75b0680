# -----------------------------------------------------------------------------
# proofs.mk : formal proofs of the surviving mutants
# -----------------------------------------------------------------------------

FORMAL_DIR    := $(BUILD)/formal
MUTANT_DIR    := $(FORMAL_DIR)/mutants
HARNESS_DIR   := tests/formal
PROOF_TIMEOUT ?= 600

# =============================================================================
# Jobs
# =============================================================================

# Every proof must pass and every control must fail. A control is the same
# check on a change that it must catch, or with a rule of the specification
# left out, so that a proof cannot pass for want of a reachable difference.
PROOF_JOBS   := m5_cone m5_proof m6_proof m17_proof m91_proof m91_start \
                m97_clear m97_readout m93_proof
CONTROL_JOBS := m5_control m6_control m17_control m91_control \
                m97_clear_control m97_readout_control m93_control

# Job file and task
JOB_m5_proof            := m5.sby proof
JOB_m5_control          := m5.sby control
JOB_m6_proof            := divider.sby
JOB_m6_control          := divider.sby
JOB_m17_proof           := m17.sby proof
JOB_m17_control         := m17.sby control
JOB_m91_proof           := m91.sby proof
JOB_m91_control         := m91.sby control
JOB_m91_start           := control.sby start91
JOB_m97_clear           := control.sby clear97
JOB_m97_readout         := control.sby readout97
JOB_m97_clear_control   := control.sby clear_control
JOB_m97_readout_control := control.sby readout_control
JOB_m93_proof           := divider.sby
JOB_m93_control         := divider.sby

# Mutated copy that each job reads. Set one to another job's copy to see
# the target fail (MUTANT_m93_proof=c93).
MUTANT_m5_proof    ?= m5
MUTANT_m5_control  ?= m5
MUTANT_m6_proof    ?= m6
MUTANT_m6_control  ?= c6
MUTANT_m17_proof   ?= m17
MUTANT_m17_control ?= m17
MUTANT_m91_proof   ?= m91
MUTANT_m91_control ?= c91
MUTANT_m93_proof   ?= m93
MUTANT_m93_control ?= c93

# =============================================================================
# Mutated copies
# =============================================================================

$(MUTANT_DIR)/done: $(HARNESS_DIR)/mutate.py $(HARNESS_DIR)/core_reference.sv $(wildcard rtl/*.sv)
	@rm -rf $(MUTANT_DIR)
	python3 $(HARNESS_DIR)/mutate.py --rtl rtl --out $(MUTANT_DIR)
	@touch $@

# =============================================================================
# Proofs and controls
# =============================================================================

PROOF_RESULTS := $(addprefix $(FORMAL_DIR)/,$(addsuffix .result,$(PROOF_JOBS) $(CONTROL_JOBS)))

PROOF_ENV = RTL_DIR=$(abspath rtl) HARNESS_DIR=$(abspath $(HARNESS_DIR)) \
            MUTANT_FILE=$(abspath $(MUTANT_DIR)/$(MUTANT_$*).sv) \
            CORE_MUTANT_FILE=$(abspath $(MUTANT_DIR)/core_mutant.sv)

expected_status = $(if $(filter $*,$(PROOF_JOBS)),PASS,FAIL)

# A time-out, an undecided proof or an error never counts as a pass or a fail.
# The result file holds the status and the expected status.
$(FORMAL_DIR)/m5_cone.result: $(HARNESS_DIR)/m5_cone.ys FORCE
	@mkdir -p $(FORMAL_DIR)
	@timeout $(PROOF_TIMEOUT) yosys -q -l $(FORMAL_DIR)/m5_cone.log -s $< > /dev/null 2>&1; \
	    case $$? in 0) status=PASS ;; 124) status=TIMEOUT ;; *) status=ERROR ;; esac; \
	    echo "$$status PASS" > $@; \
	    printf '%-22s %-8s %-8s %s\n' m5_cone proof $$status $(FORMAL_DIR)/m5_cone.log

$(filter-out %/m5_cone.result,$(PROOF_RESULTS)): $(FORMAL_DIR)/%.result: $(MUTANT_DIR)/done FORCE
	@mkdir -p $(FORMAL_DIR)
	@$(PROOF_ENV) timeout $(PROOF_TIMEOUT) sby -f -j $(THREADS) -d $(FORMAL_DIR)/$* \
	    $(HARNESS_DIR)/$(JOB_$*) > $(FORMAL_DIR)/$*.log 2>&1; \
	    code=$$?; status=ERROR; \
	    if [ $$code = 124 ]; then status=TIMEOUT; \
	    elif [ -f $(FORMAL_DIR)/$*/status ]; then read status rest < $(FORMAL_DIR)/$*/status; fi; \
	    if [ $$status = PASS ] && [ $$code != 0 ]; then status=ERROR; fi; \
	    if [ $$status = FAIL ] && [ $$code != 2 ]; then status=ERROR; fi; \
	    echo "$$status $(expected_status)" > $@; \
	    printf '%-22s %-8s %-8s %s\n' $* $(if $(filter $*,$(PROOF_JOBS)),proof,control) $$status $(FORMAL_DIR)/$*.log

.NOTPARALLEL: mutant-proofs

.PHONY: mutant-proofs
mutant-proofs: $(PROOF_RESULTS)
	@wrong=0; \
	    for result in $^; do \
	        read status expected < $$result; \
	        if [ "$$status" != "$$expected" ]; then \
	            echo "mutant-proofs: $$(basename $$result .result) gave $$status, expected $$expected"; \
	            wrong=$$((wrong + 1)); \
	        fi; \
	    done; \
	    if [ $$wrong != 0 ]; then echo "mutant-proofs: FAIL, $$wrong of $(words $^) jobs wrong"; exit 1; fi; \
	    echo "mutant-proofs: PASS, $(words $(PROOF_JOBS)) proofs passed and $(words $(CONTROL_JOBS)) controls failed"
