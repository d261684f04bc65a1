# Protocol models

BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16

.NOTPARALLEL:
.PHONY: model clean-model rumur-installed

# Each case names a model, the constants it changes, the deadlock check and
# the message that it must end with. A case with no message must pass.

CASES :=

CASES += interlock
interlock.model := wbd_interlock
interlock.deadlock := stuck

CASES += interlock_free_host
interlock_free_host.model := wbd_interlock
interlock_free_host.set := HOST_RULE=false
interlock_free_host.deadlock := off

CASES += interlock_host_breaks_rule
interlock_host_breaks_rule.model := wbd_interlock
interlock_host_breaks_rule.set := HOST_RULE=false
interlock_host_breaks_rule.deadlock := stuck
interlock_host_breaks_rule.expect := deadlock

CASES += interlock_queue_of_one
interlock_queue_of_one.model := wbd_interlock
interlock_queue_of_one.set := QUEUE_SIZE=1
interlock_queue_of_one.deadlock := stuck
interlock_queue_of_one.expect := deadlock

CASES += interlock_fill_ignores_readers
interlock_fill_ignores_readers.model := wbd_interlock
interlock_fill_ignores_readers.set := FAULT=1
interlock_fill_ignores_readers.deadlock := stuck
interlock_fill_ignores_readers.expect := fill write into a half with readers

CASES += interlock_reader_removed_early
interlock_reader_removed_early.model := wbd_interlock
interlock_reader_removed_early.set := FAULT=2
interlock_reader_removed_early.deadlock := stuck
interlock_reader_removed_early.expect := slice read a word of another fill

CASES += interlock_publish_before_write
interlock_publish_before_write.model := wbd_interlock
interlock_publish_before_write.set := FAULT=3
interlock_publish_before_write.deadlock := stuck
interlock_publish_before_write.expect := fill write into a published half

CASES += interlock_rejected_release_releases
interlock_rejected_release_releases.model := wbd_interlock
interlock_rejected_release_releases.set := FAULT=4
interlock_rejected_release_releases.deadlock := stuck
interlock_rejected_release_releases.expect := epoch error not predicted

CASES += interlock_readback_ignores_reservations
interlock_readback_ignores_reservations.model := wbd_interlock
interlock_readback_ignores_reservations.set := FAULT=5
interlock_readback_ignores_reservations.deadlock := stuck
interlock_readback_ignores_reservations.expect := status queue within its size

CASES += interlock_readback_and_capture_share_entry
interlock_readback_and_capture_share_entry.model := wbd_interlock
interlock_readback_and_capture_share_entry.set := FAULT=6
interlock_readback_and_capture_share_entry.deadlock := stuck
interlock_readback_and_capture_share_entry.expect := status queue within its size

CASES += interlock_rejection_answered_at_once
interlock_rejection_answered_at_once.model := wbd_interlock
interlock_rejection_answered_at_once.set := FAULT=7
interlock_rejection_answered_at_once.deadlock := stuck
interlock_rejection_answered_at_once.expect := completion out of capture order

CASES += interlock_open_without_publish_check
interlock_open_without_publish_check.model := wbd_interlock
interlock_open_without_publish_check.set := FAULT=8
interlock_open_without_publish_check.deadlock := stuck
interlock_open_without_publish_check.expect := fill write into a published half

CASES += fetch
fetch.model := wbd_fetch
fetch.deadlock := stuttering

CASES += fetch_no_forced_write
fetch_no_forced_write.model := wbd_fetch
fetch_no_forced_write.set := FAULT=1
fetch_no_forced_write.deadlock := stuttering
fetch_no_forced_write.expect := fill word waited past the forced write

CASES += fetch_reader_removed_at_first_grant
fetch_reader_removed_at_first_grant.model := wbd_fetch
fetch_reader_removed_at_first_grant.set := FAULT=2
fetch_reader_removed_at_first_grant.deadlock := stuttering
fetch_reader_removed_at_first_grant.expect := slice read a word of another fill

CASES += fetch_publish_before_write
fetch_publish_before_write.model := wbd_fetch
fetch_publish_before_write.set := FAULT=3
fetch_publish_before_write.deadlock := stuttering
fetch_publish_before_write.expect := fill write into a half with readers

CASES += fetch_bypass_returns_no_credit
fetch_bypass_returns_no_credit.model := wbd_fetch
fetch_bypass_returns_no_credit.set := FAULT=4
fetch_bypass_returns_no_credit.deadlock := stuttering
fetch_bypass_returns_no_credit.expect := credits return to the full count when idle

CASES += fetch_bypass_overtakes_fifo
fetch_bypass_overtakes_fifo.model := wbd_fetch
fetch_bypass_overtakes_fifo.set := FAULT=5
fetch_bypass_overtakes_fifo.deadlock := stuttering
fetch_bypass_overtakes_fifo.expect := word out of order

CASES += fetch_shared_read_without_credit
fetch_shared_read_without_credit.model := wbd_fetch
fetch_shared_read_without_credit.set := FAULT=6
fetch_shared_read_without_credit.deadlock := stuttering
fetch_shared_read_without_credit.expect := read without a credit

CASES += fetch_open_without_publish_check
fetch_open_without_publish_check.model := wbd_fetch
fetch_open_without_publish_check.set := FAULT=7
fetch_open_without_publish_check.deadlock := stuttering
fetch_open_without_publish_check.expect := fill write into a half with readers

CASES += fetch_fill_ignores_readers
fetch_fill_ignores_readers.model := wbd_fetch
fetch_fill_ignores_readers.set := FAULT=8
fetch_fill_ignores_readers.deadlock := stuttering
fetch_fill_ignores_readers.expect := fill write into a half with readers

CASES += fetch_read_stage_overwritten
fetch_read_stage_overwritten.model := wbd_fetch
fetch_read_stage_overwritten.set := FAULT=9
fetch_read_stage_overwritten.deadlock := stuttering
fetch_read_stage_overwritten.expect := word out of order

CASES += fetch_credit_at_fifo_write
fetch_credit_at_fifo_write.model := wbd_fetch
fetch_credit_at_fifo_write.set := FAULT=10
fetch_credit_at_fifo_write.deadlock := stuttering
fetch_credit_at_fifo_write.expect := FIFO overflow

CASES += fetch_bypass_credit_lost_unwatched
fetch_bypass_credit_lost_unwatched.model := wbd_fetch
fetch_bypass_credit_lost_unwatched.set := FAULT=11
fetch_bypass_credit_lost_unwatched.deadlock := stuttering
fetch_bypass_credit_lost_unwatched.expect := deadlock

# Run one case: set its constants, generate the checker, compile and run it,
# then hold the result against the case's expectation.
define run_case
.PHONY: $(1)
$(1): rumur-installed
	@mkdir -p $(BUILD)
	@echo "model $(1): generating from $($(1).model).m"
	@sed -e '1s/^/-- generated for $(1)\n/' $(foreach pair,$($(1).set),-e 's/^  $(word 1,$(subst =, ,$(pair))): .*;/  $(word 1,$(subst =, ,$(pair))): $(word 2,$(subst =, ,$(pair)));/') \
	  $($(1).model).m > $(BUILD)/$(1).m
	@$(foreach pair,$($(1).set),grep -q '^  $(word 1,$(subst =, ,$(pair))): $(word 2,$(subst =, ,$(pair)));' $(BUILD)/$(1).m \
	  || { echo "model $(1): FAIL, constant $(pair) not set"; echo FAIL > $(BUILD)/$(1).result; exit 0; };) \
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off \
	  --deadlock-detection $($(1).deadlock) --counterexample-trace full \
	  $(BUILD)/$(1).m --output $(BUILD)/$(1).c \
	&& $(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread \
	|| { echo "model $(1): FAIL, checker not built"; echo FAIL > $(BUILD)/$(1).result; exit 0; }; \
	echo "model $(1): checking"; \
	start=$$$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$(1).log | cut -d' ' -f1); \
	found=$$$$(grep -m1 -E 'Assertion failed|invariant .* failed|deadlock|not hit' $(BUILD)/$(1).log | sed 's/^[[:space:]]*//'); \
	if [ $$$$status -eq 124 ]; then \
	  result="FAIL, over $(TIME_LIMIT) s"; \
	elif [ -z "$($(1).expect)" ]; then \
	  if [ $$$$status -eq 0 ] && [ "$$$${states:-0}" -gt 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then result=PASS; \
	  else result="FAIL, $$$${found:-exit status $$$$status}"; fi; \
	elif [ $$$$status -ne 0 ] && printf '%s\n' "$$$$found" | grep -qF '$($(1).expect)'; then \
	  result="PASS, caught: $$$$found"; \
	else \
	  result="FAIL, expected '$($(1).expect)', got: $$$${found:-exit status $$$$status}"; \
	fi; \
	echo "model $(1): $$$$result ($$$${states:-?} states, $$$$seconds s)"; \
	echo "$$$${result%%,*}" > $(BUILD)/$(1).result
endef

$(foreach case,$(CASES),$(eval $(call run_case,$(case))))

model: $(CASES)
	@passed=0; failed=0; \
	for case in $(CASES); do \
	  if [ "$$(cat $(BUILD)/$$case.result 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$case"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Install the model checker from Debian's packages when it is missing
rumur-installed:
	@command -v $(RUMUR) > /dev/null 2>&1 || { \
	  echo "model: installing rumur"; \
	  apt-get install -y -qq rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }; }
	@command -v $(RUMUR) > /dev/null 2>&1 || { echo "model: rumur is not installed"; exit 1; }

clean-model:
	rm -rf $(BUILD)
