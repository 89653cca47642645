# Murphi models of the ordering protocol, run by `make model` outside CI

MURPHI_BUILD := build/murphi
RUMUR ?= rumur
RUMUR_FLAGS := --threads 2 --deadlock-detection off --pack-state off --set-capacity 500000000
MURPHI_CC := cc -O2 -mcx16
MURPHI_SECONDS := 300
# for example MURPHI_PIN="taskset -c 2,3" on a shared host
MURPHI_PIN ?=

# runs that must pass
MURPHI_PASS := murphi-insert murphi-pipeline

murphi-insert: MURPHI_MODEL := insert
murphi-pipeline: MURPHI_MODEL := pipeline

# runs with one design rule removed, each of which must fail with its own error
MURPHI_FAIL := \
	murphi-insert-head-only-pass \
	murphi-insert-free-pass \
	murphi-insert-single-credit \
	murphi-insert-late-commit \
	murphi-insert-no-release \
	murphi-insert-no-bucket-stall \
	murphi-insert-no-slot-stall \
	murphi-pipeline-no-neighbour-lock \
	murphi-pipeline-late-own-lock \
	murphi-pipeline-links-from-op \
	murphi-pipeline-wheel-at-op \
	murphi-pipeline-no-detached-registers \
	murphi-pipeline-step-during-walk \
	murphi-pipeline-step-past-due-arm \
	murphi-pipeline-back-to-back-steps \
	murphi-pipeline-no-expiry-claim \
	murphi-pipeline-no-head-hold \
	murphi-pipeline-full-fine-window \
	murphi-pipeline-no-turns \
	murphi-pipeline-turn-without-pause \
	murphi-pipeline-link-read-before-write

murphi-insert-head-only-pass: MURPHI_MODEL := insert
murphi-insert-head-only-pass: MURPHI_RULE := PASS_RULE 1
murphi-insert-head-only-pass: MURPHI_EXPECT := bank serves an op ahead of an older op on its bucket

murphi-insert-free-pass: MURPHI_MODEL := insert
murphi-insert-free-pass: MURPHI_RULE := PASS_RULE 0
murphi-insert-free-pass: MURPHI_EXPECT := bank serves an op ahead of an older op on its bucket

murphi-insert-single-credit: MURPHI_MODEL := insert
murphi-insert-single-credit: MURPHI_RULE := PAIRED_CREDIT 0
murphi-insert-single-credit: MURPHI_EXPECT := op queue overflow

murphi-insert-late-commit: MURPHI_MODEL := insert
murphi-insert-late-commit: MURPHI_RULE := EARLY_COMMIT 0
murphi-insert-late-commit: MURPHI_EXPECT := liveness property "every issued RDMA event is answered while the TCP port is stalled" violated

murphi-insert-no-release: MURPHI_MODEL := insert
murphi-insert-no-release: MURPHI_RULE := RELEASE_ON_EXISTS 0
murphi-insert-no-release: MURPHI_EXPECT := liveness property "every event is answered" violated

murphi-insert-no-bucket-stall: MURPHI_MODEL := insert
murphi-insert-no-bucket-stall: MURPHI_RULE := BUCKET_STALL 0
murphi-insert-no-bucket-stall: MURPHI_EXPECT := response status differs from the reference

murphi-insert-no-slot-stall: MURPHI_MODEL := insert
murphi-insert-no-slot-stall: MURPHI_RULE := SLOT_STALL 0
murphi-insert-no-slot-stall: MURPHI_EXPECT := insert reserved with no free slot

murphi-pipeline-no-neighbour-lock: MURPHI_MODEL := pipeline
murphi-pipeline-no-neighbour-lock: MURPHI_RULE := NEIGHBOUR_LOCK 0
murphi-pipeline-no-neighbour-lock: MURPHI_EXPECT := op reads a record that a job has half written

murphi-pipeline-late-own-lock: MURPHI_MODEL := pipeline
murphi-pipeline-late-own-lock: MURPHI_RULE := OWN_LOCK_AT_REQUEST 0
murphi-pipeline-late-own-lock: MURPHI_EXPECT := commit writes a record that a job has half written

murphi-pipeline-links-from-op: MURPHI_MODEL := pipeline
murphi-pipeline-links-from-op: MURPHI_RULE := LINKS_AT_START 0
murphi-pipeline-links-from-op: MURPHI_EXPECT := invariant "lists are well formed between jobs" failed

murphi-pipeline-wheel-at-op: MURPHI_MODEL := pipeline
murphi-pipeline-wheel-at-op: MURPHI_RULE := WHEEL_AT_LINK 0
murphi-pipeline-wheel-at-op: MURPHI_EXPECT := invariant "lists are well formed between jobs" failed

murphi-pipeline-no-detached-registers: MURPHI_MODEL := pipeline
murphi-pipeline-no-detached-registers: MURPHI_RULE := DETACHED_REGISTERS 0
murphi-pipeline-no-detached-registers: MURPHI_EXPECT := invariant "lists are well formed between jobs" failed

murphi-pipeline-step-during-walk: MURPHI_MODEL := pipeline
murphi-pipeline-step-during-walk: MURPHI_RULE := STEP_AFTER_WALK 0
murphi-pipeline-step-during-walk: MURPHI_EXPECT := invariant "lists are well formed between jobs" failed

murphi-pipeline-step-past-due-arm: MURPHI_MODEL := pipeline
murphi-pipeline-step-past-due-arm: MURPHI_RULE := STEP_CHECK 0
murphi-pipeline-step-past-due-arm: MURPHI_EXPECT := arm linked at or behind the pointer

murphi-pipeline-back-to-back-steps: MURPHI_MODEL := pipeline
murphi-pipeline-back-to-back-steps: MURPHI_RULE := STEP_SPACING 0
murphi-pipeline-back-to-back-steps: MURPHI_EXPECT := arm linked at or behind the pointer

murphi-pipeline-no-expiry-claim: MURPHI_MODEL := pipeline
murphi-pipeline-no-expiry-claim: MURPHI_RULE := EXPIRY_CLAIM 0
murphi-pipeline-no-expiry-claim: MURPHI_EXPECT := old deadline expired after an event applied before it

murphi-pipeline-no-head-hold: MURPHI_MODEL := pipeline
murphi-pipeline-no-head-hold: MURPHI_RULE := HOLD_HEAD 0
murphi-pipeline-no-head-hold: MURPHI_EXPECT := list-manager pass waited more than two slots

murphi-pipeline-full-fine-window: MURPHI_MODEL := pipeline
murphi-pipeline-full-fine-window: MURPHI_RULE := FINE_WINDOW 2
murphi-pipeline-full-fine-window: MURPHI_EXPECT := record expired before its deadline

murphi-pipeline-no-turns: MURPHI_MODEL := pipeline
murphi-pipeline-no-turns: MURPHI_RULE := TURNS 0
murphi-pipeline-no-turns: MURPHI_EXPECT := wheel waits behind two jobs in a row

murphi-pipeline-turn-without-pause: MURPHI_MODEL := pipeline
murphi-pipeline-turn-without-pause: MURPHI_RULE := STEP_PAUSE_TURN 0
murphi-pipeline-turn-without-pause: MURPHI_EXPECT := wheel waits behind two jobs in a row

murphi-pipeline-link-read-before-write: MURPHI_MODEL := pipeline
murphi-pipeline-link-read-before-write: MURPHI_RULE := LINK_READ_AFTER_WRITE 0
murphi-pipeline-link-read-before-write: MURPHI_EXPECT := record linked in front of itself

# one run at a time, since each verifier takes two threads
model:
	$(MAKE) --no-print-directory -j1 $(MURPHI_PASS) $(MURPHI_FAIL)

$(MURPHI_BUILD):
	mkdir -p $@

$(MURPHI_PASS): | $(MURPHI_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(MURPHI_BUILD)/$@.c murphi/$(MURPHI_MODEL).m
	$(MURPHI_CC) -o $(MURPHI_BUILD)/$@ $(MURPHI_BUILD)/$@.c -lpthread
	@status=0; \
	timeout $(MURPHI_SECONDS) $(MURPHI_PIN) $(MURPHI_BUILD)/$@ > $(MURPHI_BUILD)/$@.log 2>&1 || status=$$?; \
	grep -E 'states,|cover' $(MURPHI_BUILD)/$@.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$@.log; then \
	  tail -n 40 $(MURPHI_BUILD)/$@.log; \
	  echo "$@: FAIL (exit $$status, see $(MURPHI_BUILD)/$@.log)"; \
	  exit 1; \
	fi; \
	echo "$@: PASS"

# The rule switch is rewritten in a copy under build/, and the copy must
# differ from the model, so that a renamed constant cannot pass unnoticed.
$(MURPHI_FAIL): | $(MURPHI_BUILD)
	sed -E 's/^(  $(word 1,$(MURPHI_RULE)) :) [0-9]+;/\1 $(word 2,$(MURPHI_RULE));/' \
	  murphi/$(MURPHI_MODEL).m > $(MURPHI_BUILD)/$@.m
	! cmp -s murphi/$(MURPHI_MODEL).m $(MURPHI_BUILD)/$@.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(MURPHI_BUILD)/$@.c $(MURPHI_BUILD)/$@.m
	$(MURPHI_CC) -o $(MURPHI_BUILD)/$@ $(MURPHI_BUILD)/$@.c -lpthread
	@status=0; \
	timeout $(MURPHI_SECONDS) $(MURPHI_PIN) $(MURPHI_BUILD)/$@ > $(MURPHI_BUILD)/$@.log 2>&1 || status=$$?; \
	grep -E 'states,' $(MURPHI_BUILD)/$@.log; \
	if [ $$status -ne 1 ] || ! grep -qF '$(MURPHI_EXPECT)' $(MURPHI_BUILD)/$@.log; then \
	  tail -n 40 $(MURPHI_BUILD)/$@.log; \
	  echo "$@: FAIL with exit $$status, expected the error below"; \
	  echo '$(MURPHI_EXPECT)'; \
	  exit 1; \
	fi; \
	echo "$@: fails as expected"

.PHONY: model $(MURPHI_PASS) $(MURPHI_FAIL)
