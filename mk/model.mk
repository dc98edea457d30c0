# Protocol models

MODEL_WORK := $(BUILD)/model
MODEL_CHECK := sh model/murphi/check.sh
MESSAGES_MODEL := model/murphi/messages.m
PIPELINE_MODEL := model/murphi/pipeline.m

# at most two verifier threads, five minutes a run
export MODEL_THREADS ?= 2
export MODEL_LIMIT ?= 300

.PHONY: model

# the models as written, then each protocol rule switched off once to see its check fail
model:
	@mkdir -p $(MODEL_WORK)
	@passed=0; failed=0; \
	run() { if $(MODEL_CHECK) "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; }; \
	run $(MESSAGES_MODEL) messages $(MODEL_WORK) pass; \
	run $(MESSAGES_MODEL) messages_invalid_order $(MODEL_WORK) pass -- \
	    's/INVALID_ORDERS: false;/INVALID_ORDERS: true;/'; \
	run $(PIPELINE_MODEL) pipeline $(MODEL_WORK) pass -- \
	    's/ABORTS: true;/ABORTS: false;/'; \
	run $(PIPELINE_MODEL) pipeline_abort $(MODEL_WORK) pass; \
	run $(MESSAGES_MODEL) messages_reads_not_held $(MODEL_WORK) fail \
	    "read of x(c) returned a value that is not x(c)" -- 's/HOLD_READS: true;/HOLD_READS: false;/'; \
	run $(MESSAGES_MODEL) messages_grant_per_bank $(MODEL_WORK) fail \
	    "response out of request order" -- 's/IN_ORDER_GRANT: true;/IN_ORDER_GRANT: false;/'; \
	run $(MESSAGES_MODEL) messages_wait_for_banks_only $(MODEL_WORK) fail \
	    "write of an aborted pass reached the store in a later pass" -- \
	    's/WAIT_FOR_WRITE_PATH: true;/WAIT_FOR_WRITE_PATH: false;/'; \
	run $(MESSAGES_MODEL) messages_deadlock_uncounted $(MODEL_WORK) fail \
	    "valid order never deadlocks" -- 's/deadlock_condition() & responses_idle()/deadlock_condition()/'; \
	run $(PIPELINE_MODEL) pipeline_reads_not_held $(MODEL_WORK) fail \
	    "read of x(c) returned a value that is not x(c)" -- \
	    's/ABORTS: true;/ABORTS: false;/' 's/HOLD_READS: true;/HOLD_READS: false;/'; \
	run $(PIPELINE_MODEL) pipeline_reads_kept_in_drain $(MODEL_WORK) fail \
	    "no read stays parked outside a run" -- 's/DROP_READS_IN_DRAIN: true;/DROP_READS_IN_DRAIN: false;/'; \
	run $(PIPELINE_MODEL) pipeline_deadlock_count_3 $(MODEL_WORK) fail \
	    "valid order never deadlocks" -- \
	    's/ABORTS: true;/ABORTS: false;/' 's/DEADLOCK_COUNT: 4;/DEADLOCK_COUNT: 3;/'; \
	echo "model: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
