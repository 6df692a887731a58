MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --pack-state off --set-capacity 536870912
MODEL_CC := cc -std=c11 -O2 -mcx16

# RUNS THAT MUST PASS
# name:source model:constants to set (or none):rumur option (or none)
MODEL_PASS := \
  messages:messages:none:none \
  messages_poison:messages:POISON_SCOPE=true:none \
  pipeline:pipeline:none:none

# RUNS THAT MUST FAIL
# Each turns one fix off. The run passes only when the checker stops on an
# error whose message holds the text below, so a check gone blind shows.
MODEL_FAIL := \
  messages_TAG_HANDOFF_AT_BEAT0:messages:TAG_HANDOFF_AT_BEAT0=false:none \
  messages_READ_ID_IN_ENTRY:messages:READ_ID_IN_ENTRY=false:none \
  messages_REPLAY_REWINDS_SEND:messages:REPLAY_REWINDS_SEND=false:none \
  messages_REPLAY_CANCELS_IN_FLIGHT:messages:REPLAY_CANCELS_IN_FLIGHT=false:none \
  messages_SINGLE_REQUEST_QUEUE:messages:SINGLE_REQUEST_QUEUE=false:none \
  messages_FENCE_AT_COMPLETION:messages:FENCE_AT_COMPLETION=false:none \
  messages_POISON_TO_OWN_EPOCH:messages:POISON_SCOPE=true,POISON_TO_OWN_EPOCH=false:none \
  messages_DISCARD_SLOT:messages:DISCARD_SLOT=false:none \
  messages_STRAY_BY_ISSUE:messages:STRAY_BY_ISSUE=false:none \
  messages_HOST_PULLS_FREELY:messages:HOST_PULLS_FREELY=false:none \
  messages_HOST_PULLS_FREELY_progress:messages:HOST_PULLS_FREELY=false:--deadlock-detection=off \
  pipeline_REPLAY_RESETS_DELIVERED:pipeline:REPLAY_RESETS_DELIVERED=false:none \
  pipeline_REPLAY_CANCELS_IN_FLIGHT:pipeline:REPLAY_CANCELS_IN_FLIGHT=false:none \
  pipeline_RIGHT_PHASE_HELD:pipeline:RIGHT_PHASE_HELD=false:none \
  pipeline_HOLD_AFTER_READ:pipeline:HOLD_AFTER_READ=false:none \
  pipeline_TAG_FREE_ON_ACCEPT:pipeline:TAG_FREE_ON_ACCEPT=false:none

MODEL_EXPECT_messages_TAG_HANDOFF_AT_BEAT0 := wait queue overflow
MODEL_EXPECT_messages_READ_ID_IN_ENTRY := outstanding read ID not held by exactly one transaction
MODEL_EXPECT_messages_REPLAY_REWINDS_SEND := burst carries another read
MODEL_EXPECT_messages_REPLAY_CANCELS_IN_FLIGHT := burst delivered beyond the send pointer
MODEL_EXPECT_messages_SINGLE_REQUEST_QUEUE := reached media out of command order
MODEL_EXPECT_messages_FENCE_AT_COMPLETION := fence completed before an earlier WRITE was persistent
MODEL_EXPECT_messages_POISON_TO_OWN_EPOCH := fence status differs from the writes it covers
MODEL_EXPECT_messages_DISCARD_SLOT := write data with no WRITE waiting for it
MODEL_EXPECT_messages_STRAY_BY_ISSUE := stray read response dropped
MODEL_EXPECT_messages_HOST_PULLS_FREELY := deadlock
MODEL_EXPECT_messages_HOST_PULLS_FREELY_progress := every read, write and fence can finish
MODEL_EXPECT_pipeline_REPLAY_RESETS_DELIVERED := confirm frees a slot a SEND in the pipeline still has to read
MODEL_EXPECT_pipeline_REPLAY_CANCELS_IN_FLIGHT := delivered passes the send pointer
MODEL_EXPECT_pipeline_RIGHT_PHASE_HELD := beat 0 not exactly 6 cycles after its SEND
MODEL_EXPECT_pipeline_HOLD_AFTER_READ := fill and drain in one bank in one cycle
MODEL_EXPECT_pipeline_TAG_FREE_ON_ACCEPT := tag busy exactly while media holds it

model_field = $(word $(2),$(subst :, ,$(1)))
model_settings = $(subst $(model_comma), ,$(filter-out none,$(call model_field,$(1),3)))
model_option = $(filter-out none,$(call model_field,$(1),4))
model_comma := ,

# BUILD
# The switches are Murphi constants, so each run gets its own copy of the
# model with those constant lines rewritten.
define model_build
$(MODEL_BUILD)/$(call model_field,$(1),1).m: model/$(call model_field,$(1),2).m model/model.mk | $(MODEL_BUILD)
	@cp $$< $$@.tmp
	@for setting in $(call model_settings,$(1)); do \
	  name=$$$${setting%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^\(  $$$$name:\) [a-z]*;/\1 $$$$value;/" $$@.tmp; \
	  grep -q "^  $$$$name: $$$$value;" $$@.tmp || \
	    { echo "model: constant $$$$name not found in $$<"; rm -f $$@.tmp; exit 1; }; \
	done
	@mv $$@.tmp $$@

$(MODEL_BUILD)/$(call model_field,$(1),1).c: $(MODEL_BUILD)/$(call model_field,$(1),1).m
	$(MODEL_RUMUR) $(call model_option,$(1)) --quiet $$< -o $$@

$(MODEL_BUILD)/$(call model_field,$(1),1): $(MODEL_BUILD)/$(call model_field,$(1),1).c
	$(MODEL_CC) $$< -o $$@ -lpthread
endef

$(foreach run,$(MODEL_PASS) $(MODEL_FAIL),$(eval $(call model_build,$(run))))

$(MODEL_BUILD):
	mkdir -p $@

# RUN
# Exit status 124 is the time limit, 1 an error the checker found.
model-pass-%: $(MODEL_BUILD)/%
	@status=0; start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1 || status=$$?; \
	echo "model $*: $$(grep -h 'states, ' $<.log | tail -n 1 | tr -s ' \t' ' ') wall $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $<.log; then \
	  echo "model $*: FAIL, see $<.log"; exit 1; fi; \
	echo "model $*: pass"

model-fail-%: $(MODEL_BUILD)/%
	@status=0; start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1 || status=$$?; \
	echo "model $*: $$(grep -h 'states, ' $<.log | tail -n 1 | tr -s ' \t' ' ') wall $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -qF '$(MODEL_EXPECT_$*)' $<.log; then \
	  echo "model $*: FAIL, the fix turned off was not caught, see $<.log"; exit 1; fi; \
	echo "model $*: pass, caught: $(MODEL_EXPECT_$*)"

model: $(foreach run,$(MODEL_PASS),model-pass-$(call model_field,$(run),1)) \
       $(foreach run,$(MODEL_FAIL),model-fail-$(call model_field,$(run),1))

# One checker at a time, since each one takes MODEL_THREADS threads.
.NOTPARALLEL: model
.PHONY: model
