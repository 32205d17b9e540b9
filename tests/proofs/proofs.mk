# LOCK_FAIL PROOF
# The miter compares the clock and reset control of ptu with a copy whose clock_control carries a patch.
PROOF_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROOF_SECONDS ?= 120

.PHONY: proof-lock-fail test-proof-lock-fail

# The reset of lock_fail lost, as sign-off's surviving mutant. Only a proof passes.
proof-lock-fail:
	@mkdir -p $(BUILD)/proofs
	@start=$$(date +%s); status=0; \
	$(PROOF_DIR)/run_proof.sh tests/faults/lock_fail_kept.patch $(BUILD)/proofs/lock_fail_kept $(PROOF_SECONDS) \
	  > $(BUILD)/proofs/lock_fail_kept.out 2>&1 || status=$$?; \
	grep -E "summary: +(engine|failed)|DONE" $(BUILD)/proofs/lock_fail_kept.out | cut -c 1-200; \
	echo "proof-lock-fail: exit $$status after $$(( $$(date +%s) - start )) s"; \
	case $$status in \
	  0) echo "proof-lock-fail: pass, the mutant without the reset of lock_fail changes no output" ;; \
	  2) echo "proof-lock-fail: FAIL, an output differs"; exit 1 ;; \
	  124) echo "proof-lock-fail: FAIL, timed out after $(PROOF_SECONDS) s"; exit 1 ;; \
	  *) tail -n 5 $(BUILD)/proofs/lock_fail_kept.out; echo "proof-lock-fail: FAIL, undecided or could not run"; exit 1 ;; \
	esac

# BAD INPUT
# lock_fail never set on a loss of lock. The same proof must end with a counterexample.
test-proof-lock-fail:
	@mkdir -p $(BUILD)/proofs
	@start=$$(date +%s); status=0; \
	$(PROOF_DIR)/run_proof.sh $(PROOF_DIR)/lock_fail_stuck.patch $(BUILD)/proofs/lock_fail_stuck $(PROOF_SECONDS) \
	  > $(BUILD)/proofs/lock_fail_stuck.out 2>&1 || status=$$?; \
	grep -E "summary: +(engine|failed|counterexample)|DONE" $(BUILD)/proofs/lock_fail_stuck.out | cut -c 1-200; \
	echo "test-proof-lock-fail: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 2 ] && grep -q "failed assertion lock_fail_miter" $(BUILD)/proofs/lock_fail_stuck.out; then \
	  echo "test-proof-lock-fail: pass, the proof fails on lock_fail stuck at 0"; \
	elif [ $$status -eq 0 ]; then \
	  echo "test-proof-lock-fail: FAIL, the proof passed on a mutant that changes an output"; exit 1; \
	else \
	  tail -n 5 $(BUILD)/proofs/lock_fail_stuck.out; echo "test-proof-lock-fail: FAIL, no counterexample"; exit 1; \
	fi
