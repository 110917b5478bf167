SIGNOFF ?= signoff
CONFIG ?= signoff/hai.toml
NUM_CORES ?= 8

.PHONY: help model bench mutants coverage ci

help:
	@echo "targets: model bench mutants coverage ci views signoff, the flow stages in flow/flow.mk and the checks in scripts/checks.mk"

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
-include eco/eco.mk

# hand-off views
# The base revision's views come from its repair stage's final database.
VIEWS_RESULTS ?= $(REPAIR_RESULTS)
VIEWS_DIR ?= build/views/base
VIEWS_DATABASE ?= $(VIEWS_RESULTS)/6_final.odb
# The views' sessions run in the flow's base variant, so their logs take the
# revision's folder name (views_base_slow.log, views_eco1_slow.log, ...) to
# keep one revision's logs from overwriting another's.
VIEWS_LOG = views_$(notdir $(VIEWS_DIR))

.PHONY: views
views:
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/hai.gds
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl RUN_LOG_NAME_STEM=$(VIEWS_LOG)_$$corner CORNERS=$$corner \
			VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_DATABASE=$(abspath $(VIEWS_DATABASE)) \
			VIEWS_SPEF=$(abspath $(VIEWS_DIR))/hai.spef || exit 1; \
	done
	for mode in func shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=$(VIEWS_LOG)_sdc_$$mode CORNERS=slow \
			VIEWS_MODE=$$mode VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_DATABASE=$(abspath $(VIEWS_DATABASE)) \
			VIEWS_SPEF=$(abspath $(VIEWS_DIR))/hai.spef || exit 1; \
	done

# every revision's views, each in its own folder
.PHONY: views-all
views-all:
	$(MAKE) views
	for revision in eco1 eco2; do \
		$(MAKE) views VIEWS_RESULTS=$(FLOW_WORK)/results/asap7/hai/$$revision VIEWS_DIR=build/views/$$revision || exit 1; \
	done

# whole rebuild and sign-off, outside CI
# The base is built and repaired first, then each late change is made on the
# base's final database, one after the other: a detailed route on the whole
# block takes about 33 GB, and in run r07 the kernel stopped eco2's route
# when eco1's final report and the base's sign-off ran beside it on a
# machine of 48 GB. (The held route, at 5 to 13 GB, would let them run side
# by side, but its results failed the sign-off's routing check in r08.) The
# three revisions' checks, views and sign-offs then run side by side (-j1
# inside each branch). The times of the steps go to build/signoff_times.txt.
FINAL_CHECKS = SCAN_STITCHED=1 FINAL_DATABASE=$(REPAIR_RESULTS)/6_final.odb FINAL_SDC=$(REPAIR_RESULTS)/6_final.sdc \
	FINAL_DEF=$(REPAIR_RESULTS)/6_final.def FINAL_SPEF=$(REPAIR_RESULTS)/6_final.spef
REVISION_RESULTS = $(FLOW_WORK)/results/asap7/hai/$(1)
REVISION_CHECKS = SCAN_STITCHED=1 CHECK_WORK=build/checks/$(1) FINAL_DATABASE=$(REVISION_RESULTS)/6_final.odb \
	FINAL_SDC=$(REVISION_RESULTS)/6_final.sdc FINAL_DEF=$(REVISION_RESULTS)/6_final.def \
	FINAL_SPEF=$(REVISION_RESULTS)/6_final.spef
SIGNOFF_CORES = 4
SIGNOFF_TIMES = build/signoff_times.txt
stamp = echo "$$(date -u +%FT%TZ) $(1)" >> $(SIGNOFF_TIMES)

.PHONY: signoff signoff-base signoff-eco1 signoff-eco2
signoff:
	mkdir -p build
	$(call stamp,start)
	$(MAKE) final
	$(call stamp,final database)
	$(MAKE) repair
	$(call stamp,repair stage)
	$(MAKE) eco-gold $(ECO_NETLIST)
	$(MAKE) -j1 eco1
	$(call stamp,eco1 database)
	$(MAKE) -j1 eco2
	$(call stamp,eco2 database)
	$(MAKE) -k -j3 signoff-base signoff-eco1 signoff-eco2

signoff-base:
	$(MAKE) -j1 checks $(FINAL_CHECKS)
	$(MAKE) -j1 views
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --record; status=$$?; $(call stamp,base signed off with status $$status); exit $$status

signoff-eco1:
	$(MAKE) -j1 checks $(call REVISION_CHECKS,eco1)
	$(MAKE) -j1 views VIEWS_RESULTS=$(call REVISION_RESULTS,eco1) VIEWS_DIR=build/views/eco1
	$(SIGNOFF) run signoff/hai_eco1.toml -j $(SIGNOFF_CORES) --record; status=$$?; $(call stamp,eco1 signed off with status $$status); exit $$status

signoff-eco2:
	$(MAKE) -j1 checks $(call REVISION_CHECKS,eco2) SCAN_TABLE=$(FLOW_WORK)/reports/asap7/hai/eco2/scan_chains.rpt
	$(MAKE) -j1 views VIEWS_RESULTS=$(call REVISION_RESULTS,eco2) VIEWS_DIR=build/views/eco2
	$(SIGNOFF) run signoff/hai_eco2.toml -j $(SIGNOFF_CORES) --record; status=$$?; $(call stamp,eco2 signed off with status $$status); exit $$status
