# Protocol models, checked with Rumur

BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16 -std=c11

MESSAGE_VARIANTS := 1 2 3 4 6 7 8
PIPELINE_VARIANTS := 1 2 3 4

.PHONY: all messages pipeline variants clean

all: messages pipeline

messages: $(BUILD)/messages.log
pipeline: $(BUILD)/pipeline.log

$(BUILD):
	mkdir -p $@

# A model passes when its checker exits 0
$(BUILD)/%.log: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	cd $(BUILD) && ./$* > $*.run 2>&1 || { tail -40 $*.run; exit 1; }
	mv $(BUILD)/$*.run $@
	tail -3 $@

# Known-bad rules, each of which must be caught
variants: $(MESSAGE_VARIANTS:%=$(BUILD)/messages_v%.fail) $(PIPELINE_VARIANTS:%=$(BUILD)/pipeline_v%.fail)

$(BUILD)/%.fail: | $(BUILD)
	sed -e 's/^  VARIANT: 0;/  VARIANT: $(lastword $(subst _v, ,$*));/' $(firstword $(subst _v, ,$*)).m > $(BUILD)/$*.m
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	cd $(BUILD) && if ./$* > $*.run 2>&1; then echo "$*: no error found"; exit 1; fi
	grep -A2 'error trace for' $(BUILD)/$*.run | tail -1
	mv $(BUILD)/$*.run $@

clean:
	rm -rf $(BUILD)
