# Protocol models, checked with rumur

PROTOCOL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(PROTOCOL_DIR)/../build/protocol)
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODELS := bus refill

RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-faults model-tools model-force
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

model-force:

model-tools:
	@command -v rumur >/dev/null 2>&1 || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler"; exit 1; }

$(MODEL_BUILD)/%.c: $(PROTOCOL_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Every make model runs the checkers again, and the log is kept only for a
# clean run.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin model-force
	@cd $(MODEL_BUILD) && \
	begin=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) ./$*.bin > $*.run 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - begin )); \
	if [ $$status -eq 124 ]; then echo "model $*: cut after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $*.run; then \
	  grep -E "Assertion failed|invariant .* failed|liveness property .* violated|not hit|deadlock" $*.run; \
	  echo "model $*: FAILED, trace in $(MODEL_BUILD)/$*.run"; \
	  exit 1; \
	fi; \
	echo "model $*: passed, $$(grep -E '^[[:space:]]*[0-9]+ states' $*.run | tail -1 | sed 's/^[[:space:]]*//'), $$seconds s wall"; \
	mv $*.run $*.log

# Planted faults and the first-written rules that the models refuted.
# Each entry is model:constant:value:words, and the run must fail on a
# check whose message holds one of the comma-separated words.
MODEL_FAULTS := \
  bus:MERGE_E5:false:granted \
  bus:BUG:1:older \
  bus:BUG:2:older \
  bus:BUG:3:conserved \
  bus:BUG:4:stopped \
  bus:BUG:5:granted \
  bus:BUG:6:older \
  refill:VICTIM_SKIPS_READ:false:ports \
  refill:BUG:1:current \
  refill:BUG:2:ports \
  refill:BUG:3:older,current \
  refill:BUG:4:buffers \
  refill:BUG:5:always

# A liveness failure is only reported after the whole state space, so these
# runs get more time than a model.
MODEL_FAULT_TIME_LIMIT ?= 900

model-faults: model-tools
	@mkdir -p $(MODEL_BUILD)/faults
	@missed=0; \
	for fault in $(MODEL_FAULTS); do \
	  set -- $$(echo $$fault | tr ':' ' '); \
	  variant=$(MODEL_BUILD)/faults/$$1-$$2-$$3; \
	  sed "s/^  $$2: .*;/  $$2: $$3;/" $(PROTOCOL_DIR)/$$1.m > $$variant.m; \
	  if ! grep -q "^  $$2: $$3;" $$variant.m; then echo "fault $$1 $$2=$$3: no such constant"; missed=1; continue; fi; \
	  rumur $(RUMUR_FLAGS) --quiet --output $$variant.c $$variant.m && \
	  cc $(MODEL_CFLAGS) -o $$variant.bin $$variant.c -lpthread || { missed=1; continue; }; \
	  begin=$$(date +%s); \
	  timeout $(MODEL_FAULT_TIME_LIMIT) $$variant.bin > $$variant.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - begin )); \
	  found=$$(grep -E "Assertion failed|invariant .* failed|liveness property .* violated" $$variant.log | head -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ]; then echo "fault $$1 $$2=$$3: NOT caught"; missed=1; \
	  elif [ $$status -eq 124 ]; then echo "fault $$1 $$2=$$3: cut after $(MODEL_FAULT_TIME_LIMIT) s"; missed=1; \
	  elif echo "$$found" | grep -qwE "$$(echo $$4 | tr ',' '|')"; then echo "fault $$1 $$2=$$3: caught in $$seconds s, $$found"; \
	  else echo "fault $$1 $$2=$$3: failed on another check, $$found"; missed=1; fi; \
	done; \
	exit $$missed
