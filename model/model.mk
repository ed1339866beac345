# both protocol models must pass, and each variant below must fail with its
# own message, which shows that the checks can fail

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection stuck \
	--scalarset-schedules off

# variants with the model, the constants to change and the error that
# each must report
messages_spec_forward.model := pbuf_messages
messages_spec_forward.set := FORWARD_ON_LOAD=false
messages_spec_forward.error := next packet taken from an unwritten link

messages_no_read_wait.model := pbuf_messages
messages_no_read_wait.set := READ_WAITS=false
messages_no_read_wait.error := read of an unwritten word

scheduler_spec_refresh.model := pbuf_scheduler
scheduler_spec_refresh.set := FORCE_MARGIN=0 FORCED_PICK_SKIPS=false
scheduler_spec_refresh.error := bank not refreshed in its round

scheduler_four_banks.model := pbuf_scheduler
scheduler_four_banks.set := BANKS=4 ROUND=16
scheduler_four_banks.error := write finds no bank

MODEL_VARIANTS := messages_spec_forward messages_no_read_wait \
	scheduler_spec_refresh scheduler_four_banks

# generate, compile and run one verifier, false on any failure
model_run = $(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m \
	&& cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread \
	&& timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1

.PHONY: model model-tools model-messages model-scheduler model-variants

model: model-messages model-scheduler model-variants

# Debian's rumur package provides the checker
model-tools:
	command -v rumur > /dev/null || { echo "rumur not found"; exit 1; }
	command -v cc > /dev/null || { echo "cc not found"; exit 1; }

model-messages model-scheduler: model-%: model-tools
	mkdir -p $(MODEL_BUILD)
	cp $(MODEL_DIR)/pbuf_$*.m $(MODEL_BUILD)/pbuf_$*.m
	$(call model_run,pbuf_$*) || { tail -n 60 $(MODEL_BUILD)/pbuf_$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/pbuf_$*.log
	grep 'states, .* rules fired' $(MODEL_BUILD)/pbuf_$*.log

model-variants: $(addprefix model-variant-,$(MODEL_VARIANTS))

model-variant-%: model-tools
	mkdir -p $(MODEL_BUILD)
	cp $(MODEL_DIR)/$($*.model).m $(MODEL_BUILD)/$*.m
	for kv in $($*.set); do \
	  name=$${kv%%=*}; value=$${kv#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$*.m || exit 1; \
	done
	if ( $(call model_run,$*) ); then \
	  echo "$*: passed, but must fail"; exit 1; \
	fi
	grep -q '$($*.error)' $(MODEL_BUILD)/$*.log || { \
	  echo "$*: failed without '$($*.error)'"; tail -n 20 $(MODEL_BUILD)/$*.log; exit 1; }
	@echo "$*: fails as expected ($($*.error))"
