# Protocol models

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_RUN = MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=$(MODEL_THREADS) protocol/run_model.sh

.PHONY: model model-variants

# Check both models as written
model:
	$(MODEL_RUN) protocol/ptw_messages.m
	$(MODEL_RUN) protocol/ptw_step.m
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-variants

# Flip each option and expect its counterexample
model-variants:
	$(MODEL_RUN) protocol/ptw_messages.m JOIN_SAME_OLD "current walk uses a line issued before the last flush"
	$(MODEL_RUN) protocol/ptw_messages.m STAGED_ADD_SAME_OLD "current walk uses a line issued before the last flush"
	$(MODEL_RUN) protocol/ptw_messages.m PARKED_EXCLUDED "flush done is reported"
	$(MODEL_RUN) protocol/ptw_messages.m TOP_MARKS_COMPLETIONS "completion from before the flush waits in the top"
	$(MODEL_RUN) protocol/ptw_messages.m STRICT_DATA "issued before a flush that it was allocated after"
	$(MODEL_RUN) protocol/ptw_step.m CLOSE_AT_ACCEPT "walk woken by another read's line"
	$(MODEL_RUN) protocol/ptw_step.m ADD_SEES_WRITE "deadlock"
	$(MODEL_RUN) protocol/ptw_step.m FORWARD_INSERT "every valid way holds its own tag's entry"
