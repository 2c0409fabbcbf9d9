# Protocol models

MODEL_BUILD_DIR := build/model

MESSAGE_RULES := DRAIN_BEFORE_FLUSH NO_MERGE_INTO_QUEUED HOLD_READ_UNTIL_QUEUED HOLD_WRITE_BEHIND_OLDER_READ \
  MERGE_UNCOVERED_ONLY DEFER_MERGED_ACK HOLD_CHECK_WORD_WRITE OLDEST_READY_FIRST READ_WAITS_FOR_CHECK_WORD \
  VALID_AT_CHECK_WRITE FILL_ONLY_INVALID WRITE_BACK_DIRTY FULL_WRITE_BACK_MASK ONE_FILL_PER_LINE \
  VICTIM_NOT_PINNED
LOOKUP_RULES := WRITE_BACK_READ_FIRST NO_MERGE_INTO_QUEUED HOLD_READ_UNTIL_QUEUED HOLD_WRITE_BEHIND_OLDER_READ \
  HOLD_CHECK_WORD_WRITE OLDEST_READY_FIRST READ_WAITS_FOR_CHECK_WORD VALID_AT_CHECK_WRITE VICTIM_NOT_PINNED

# Check the message model, then the lookup pipeline model
.PHONY: model
model:
	bash model/run_model.sh ibecc_messages stuck $(MODEL_BUILD_DIR)
	bash model/run_model.sh ibecc_lookup stuttering $(MODEL_BUILD_DIR)

# Break each rule in turn, each run must find an error
.PHONY: model-variants
model-variants:
	for rule in $(MESSAGE_RULES); do bash model/run_model.sh ibecc_messages stuck $(MODEL_BUILD_DIR) $$rule || exit 1; done
	for rule in $(LOOKUP_RULES); do bash model/run_model.sh ibecc_lookup stuttering $(MODEL_BUILD_DIR) $$rule || exit 1; done
