BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300
CFLAGS = -std=c11 -O2 -mcx16
MODELS = hai_msg hai_issue

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run that is cut off by the limit fails like one that finds an error
$(MODELS): %: $(BUILD)/%
	@echo "$@: checking, limit $(LIMIT) s"
	@timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -h "states, .* rules fired in" $(BUILD)/$@.log | sed "s/^[[:space:]]*/$@: /"; \
	if [ $$status -eq 124 ]; then echo "$@: not finished within $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  grep -h -A2 "error trace for" $(BUILD)/$@.log; \
	  echo "$@: FAILED, trace in $(BUILD)/$@.log"; exit 1; \
	fi; \
	echo "$@: no error found"

clean:
	rm -rf $(BUILD)
