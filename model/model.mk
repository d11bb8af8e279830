MODEL_BUILD ?= build/model
PYTHON ?= python3
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_TIMEOUT ?= 300

# MURPHI RUNS
# Each run sets FAULT and STALL_LIMIT, and must end with the given exit status and message.
MODEL_RUNS := good r1 r2 inflight bypass late_merge

model_fault_good := 0
model_status_good := 0
model_expect_good := No error found

model_fault_r1 := 1
model_stall_r1 := 6
model_status_r1 := 1
model_expect_r1 := invariant "no update lost or doubled" failed

model_fault_r2 := 2
model_stall_r2 := 6
model_status_r2 := 1
model_expect_r2 := invariant "no update lost or doubled" failed

model_fault_inflight := 3
model_stall_inflight := 6
model_status_inflight := 0
model_expect_inflight := No error found

model_fault_bypass := 4
model_stall_bypass := 6
model_status_bypass := 1
model_expect_bypass := read-after-write order

model_fault_late_merge := 5
model_stall_late_merge := 6
model_status_late_merge := 1
model_expect_late_merge := invariant "no update lost or doubled" failed

.PHONY: model model-murphi model-sizing model-cases

model: model-murphi model-sizing model-cases

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/merge_bank_%.m: model/merge_bank.m | $(MODEL_BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $(model_fault_$*);/; s/^  STALL_LIMIT: 3;/  STALL_LIMIT: $(or $(model_stall_$*),3);/' $< > $@
	grep -q '^  FAULT: $(model_fault_$*);' $@
	grep -q '^  STALL_LIMIT: $(or $(model_stall_$*),3);' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out or a crash never matches the expected status and message.
$(MODEL_BUILD)/merge_bank_%.log: $(MODEL_BUILD)/merge_bank_%.verifier
	timeout $(MODEL_TIMEOUT) $< > $@.tmp; test $$? -eq $(model_status_$*)
	grep -q '$(model_expect_$*)' $@.tmp
	mv $@.tmp $@

model-murphi: $(MODEL_RUNS:%=$(MODEL_BUILD)/merge_bank_%.log)

# SIZING AND CASES
model-sizing: | $(MODEL_BUILD)
	$(PYTHON) model/sizing.py --out $(MODEL_BUILD)/sizing.rst > /dev/null
	cmp model/sizing.rst $(MODEL_BUILD)/sizing.rst

model-cases: | $(MODEL_BUILD)
	$(PYTHON) model/make_cases.py --out $(MODEL_BUILD)/cases
	diff -r tests/cases $(MODEL_BUILD)/cases
