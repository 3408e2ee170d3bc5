# Protocol models

MODEL_BUILD := $(or $(BUILD_DIR),build)/protocol
MODEL_THREADS := $(or $(THREADS),4)
MODEL_SECONDS := 300
MODEL_PIN := $(if $(CPUS),taskset -c $(CPUS))

# Each run names its model, the constants it changes, and the error it must end with
MODEL_RUNS := messages messages_empty_last messages_ids4 messages_queue2 messages_aborts2 \
	messages_rule1 messages_rule2 messages_rule3 messages_rule3_aborted messages_rule4 context

# Upstream that keeps the rules, with and without the error cases
NO_ERRORS := SEND_DESCRIPTOR_ERRORS=false SEND_ABORTS=false SEND_PACKET_ERRORS=false
ABORTS_ONLY := SEND_DESCRIPTOR_ERRORS=false SEND_PACKET_ERRORS=false

messages_source := protocol/messages.m
messages_set :=
messages_expect :=

messages_empty_last_source := protocol/messages.m
messages_empty_last_set := TAGS=3 SEND_EMPTY_LAST=true
messages_empty_last_expect :=

messages_ids4_source := protocol/messages.m
messages_ids4_set := IDS=4 SEND_EMPTY_LAST=true $(NO_ERRORS)
messages_ids4_expect :=

messages_queue2_source := protocol/messages.m
messages_queue2_set := QUEUE_DEPTH=2 IDS=4 SEND_EMPTY_LAST=true $(NO_ERRORS)
messages_queue2_expect :=

# Aborted entries behind a queue head that cannot be dispatched
messages_aborts2_source := protocol/messages.m
messages_aborts2_set := DECODERS=1 QUEUE_DEPTH=2 IDS=4 $(ABORTS_ONLY)
messages_aborts2_expect :=

# Upstream that breaks one rule
messages_rule1_source := protocol/messages.m
messages_rule1_set := KEEP_RULE_1=false IDS=4 SEND_EMPTY_LAST=true $(NO_ERRORS)
messages_rule1_expect := deadlock

messages_rule2_source := protocol/messages.m
messages_rule2_set := KEEP_RULE_2=false QUEUE_DEPTH=2 IDS=4 SEND_EMPTY_LAST=true $(NO_ERRORS)
messages_rule2_expect := deadlock

messages_rule3_source := protocol/messages.m
messages_rule3_set := KEEP_RULE_3=false IDS=4 SEND_EMPTY_LAST=true $(NO_ERRORS)
messages_rule3_expect := deadlock

# Rule 3 without the aborted segments that still hold a queue entry
messages_rule3_aborted_source := protocol/messages.m
messages_rule3_aborted_set := COUNT_ABORTED=false DECODERS=1 QUEUE_DEPTH=2 IDS=4 $(ABORTS_ONLY)
messages_rule3_aborted_expect := deadlock

messages_rule4_source := protocol/messages.m
messages_rule4_set := KEEP_RULE_4=false IDS=4 SEND_EMPTY_LAST=true $(NO_ERRORS)
messages_rule4_expect := NO_SEGMENT completion that the upstream does not expect

context_source := protocol/context.m
context_set :=
context_expect :=

.PHONY: model $(MODEL_RUNS:%=model-%)

model: $(MODEL_RUNS:%=model-%)
	@echo "model: every run ended as expected"

# Write the run's copy of the model, build its checker and run it
$(MODEL_RUNS:%=model-%): model-%:
	@command -v rumur >/dev/null || { echo "model $*: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model $*: generating from $($*_source) $($*_set)"
	@cp $($*_source) $(MODEL_BUILD)/$*.m
	@for setting in $($*_set); do \
	    name=$${setting%%=*}; \
	    value=$${setting#*=}; \
	    grep -q "^  $$name: " $(MODEL_BUILD)/$*.m || { echo "model $*: no constant $$name"; exit 1; }; \
	    sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$*.m; \
	done
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking, at most $(MODEL_SECONDS) s"
	@log=$(MODEL_BUILD)/$*.log; \
	start=$$(date +%s); \
	$(MODEL_PIN) timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* >$$log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' $$log); \
	found=$$(grep -A2 'error trace for the error' $$log | sed -n '3s/^[[:space:]]*//p'); \
	if [ $$status -eq 124 ]; then \
	    echo "model $*: FAIL, still running after $(MODEL_SECONDS) s"; \
	    exit 1; \
	elif [ -z "$($*_expect)" ]; then \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	        echo "model $*: pass, $$states states in $$seconds s"; \
	    else \
	        echo "model $*: FAIL, $${found:-exit status $$status}, see $$log"; \
	        exit 1; \
	    fi; \
	elif [ $$status -ne 0 ] && [ "$$found" = "$($*_expect)" ]; then \
	    echo "model $*: expected failure found ($$found), $$states states in $$seconds s"; \
	else \
	    echo "model $*: FAIL, expected '$($*_expect)', got '$${found:-none}', see $$log"; \
	    exit 1; \
	fi
