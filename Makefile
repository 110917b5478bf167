SIGNOFF ?= signoff
CONFIG ?= signoff/hai.toml
NUM_CORES ?= 8

.PHONY: help model bench mutants coverage ci signoff

help:
	@echo "targets: model bench mutants coverage early ci signoff, and the flow stages in flow/flow.mk"

model:
	$(MAKE) -C model

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

ci:
	scripts/ci.sh

-include flow/flow.mk
-include scripts/checks.mk
