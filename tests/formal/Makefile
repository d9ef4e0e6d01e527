ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/formal
JOBS ?= 4
BITS := $(shell seq 0 31)
RESULTS := $(foreach word,21 26,$(foreach bit,$(BITS),result$(word)_bit$(bit)))
PROOFS := schedule21 schedule26 handshake gate $(RESULTS)
WRONG := wrong_schedule35 wrong_result21 wrong_gate

.PHONY: prove fail-check sources

# A proof passes only when SBY writes PASS in its status file. FAIL, UNKNOWN, TIMEOUT and
# ERROR all stop make.
prove: sources
	mkdir -p $(BUILD)
	-sby -f --prefix $(BUILD)/proof -j $(JOBS) mutants.sby $(PROOFS) > $(BUILD)/prove.log 2>&1
	status=0; \
	for task in $(PROOFS); do \
	  grep -q '^PASS' $(BUILD)/proof_$$task/status 2>/dev/null || { echo "$$task: not proved"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "PROOFS FAIL"; exit 1; fi; \
	echo "PROOFS PASS: $(words $(PROOFS)) tasks"

sources:
	python3 make_mutants.py --check

# Each of these must fail: lane 2 does write word 35 alone, the result port mutant does show
# when its inputs are not held to the schedule, and a register gated in scan shift differs from
# one enabled without scan_en.
fail-check: sources
	mkdir -p $(BUILD)
	-sby -f --prefix $(BUILD)/wrong -j $(JOBS) mutants.sby $(WRONG) > $(BUILD)/fail-check.log 2>&1
	for task in $(WRONG); do \
	  grep -q '^FAIL' $(BUILD)/wrong_$$task/status || { echo "$$task did not fail"; exit 1; }; \
	  echo "$$task fails as it must"; \
	done
