# Murphi models of the snoop response ordering (make model)

MURPHI_DIR ?= model/murphi
MURPHI_BUILD ?= build/murphi
MURPHI_THREADS ?= 4
MURPHI_TIME_LIMIT ?= 300

MURPHI_RUN = MURPHI_BUILD=$(MURPHI_BUILD) MURPHI_THREADS=$(MURPHI_THREADS) \
  MURPHI_TIME_LIMIT=$(MURPHI_TIME_LIMIT) sh $(MURPHI_DIR)/run_model.sh

MURPHI_MESSAGES = $(MURPHI_DIR)/bwp_messages.m
MURPHI_PIPELINE = $(MURPHI_DIR)/bwp_pipeline.m
MURPHI_ORDER_ERROR = snoop response reached the link before an earlier write to its line

.PHONY: model model-clean

model:
	rm -f $(MURPHI_BUILD)/summary.txt
	@# design as decided
	$(MURPHI_RUN) messages $(MURPHI_MESSAGES) pass
	$(MURPHI_RUN) pipeline $(MURPHI_PIPELINE) pass
	$(MURPHI_RUN) pipeline_egress1 $(MURPHI_PIPELINE) pass EGRESS_DEPTH=1 DATA_CREDITS=1
	@# alternatives that the models rule out
	$(MURPHI_RUN) messages_retire_at_grant $(MURPHI_MESSAGES) "$(MURPHI_ORDER_ERROR)" RETIRE_AT_GRANT=true
	$(MURPHI_RUN) messages_stamp_at_read $(MURPHI_MESSAGES) "$(MURPHI_ORDER_ERROR)" STAMP_AT_READ=true
	$(MURPHI_RUN) messages_stamp_7bit $(MURPHI_MESSAGES) "$(MURPHI_ORDER_ERROR)" STAMP_MODULUS=4
	$(MURPHI_RUN) messages_promoted_credits_only $(MURPHI_MESSAGES) "grant into a full egress" PROMOTED_CREDITS_ONLY=true
	$(MURPHI_RUN) messages_no_promotion $(MURPHI_MESSAGES) "reach the link\" violated" PROMOTION=false
	$(MURPHI_RUN) pipeline_one_flag $(MURPHI_PIPELINE) "credit pool below zero" ONE_FLAG_ONLY=true
	$(MURPHI_RUN) pipeline_no_input_bypass $(MURPHI_PIPELINE) "$(MURPHI_ORDER_ERROR)" SNAPSHOT_INPUT_BYPASS=false
	$(MURPHI_RUN) pipeline_no_retire_mask $(MURPHI_PIPELINE) "stopped making progress while draining" SNAPSHOT_RETIRE_MASK=false
	$(MURPHI_RUN) pipeline_ready_late $(MURPHI_PIPELINE) "no free match entry" READY_COUNTS_INPUT=false
	$(MURPHI_RUN) pipeline_leave_at_retire $(MURPHI_PIPELINE) "$(MURPHI_ORDER_ERROR)" LEAVE_IN_RETIRE_CYCLE=true
	$(MURPHI_RUN) pipeline_promoted_credits_only $(MURPHI_PIPELINE) "egress space below zero" EGRESS_DEPTH=1 DATA_CREDITS=1 PROMOTED_CREDITS_ONLY=true
	$(MURPHI_RUN) pipeline_beat_to_youngest $(MURPHI_PIPELINE) "data of another write" BEAT_TO_YOUNGEST_WRITE=true
	@cat $(MURPHI_BUILD)/summary.txt

model-clean:
	rm -rf $(MURPHI_BUILD)
