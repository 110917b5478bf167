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
-include scripts/masks.mk
-include eco/eco.mk
-include eco/eco12.mk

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
	for revision in eco1 eco2 eco12; do \
		$(MAKE) views VIEWS_RESULTS=$(FLOW_WORK)/results/asap7/hai/$$revision VIEWS_DIR=build/views/$$revision || exit 1; \
	done

# whole rebuild and sign-off, outside CI
# Every step is keyed by the content of its inputs (scripts/stage.sh): a step
# whose inputs equal those of its last success is kept, so a make signoff in a
# new checkout of the same sources resumes at the step that did not end. The
# base flow runs stage by stage through the flow's do- targets, which check no
# dates. The late changes are made one after the other, since a detailed
# route of the whole block takes about 33 GB at 12 threads and 28 GB at 6,
# and beside each route runs one revision's checks, views and record run: the
# base's beside eco1, eco1's beside eco2. The release runs follow once all four
# are recorded. Events, times and peak memory go to build/signoff_times.txt.
STAGE = scripts/stage.sh
SIGNOFF_TIMES = build/signoff_times.txt
stamp = echo "$$(date -u +%FT%TZ) $(1)" >> $(SIGNOFF_TIMES)

BASE_RESULTS = $(FLOW_RESULTS)
FLOW_TEXT = --text "cores $(FLOW_CORES); dont use $(FLOW_DONT_USE); $(shell openroad -version 2>&1); $(shell yosys -V 2>&1)"
FLOW_INPUTS = flow/config.mk flow/hai_flow.sdc constraints flow/scripts/layer_rc.tcl flow/scripts/loop_budget.tcl
stage_results = $(foreach file,$(2),$(BASE_RESULTS)/$(1).$(file))

.PHONY: signoff signoff-flow signoff-repair late-eco1 late-eco2 late-eco12 signoff-base signoff-eco1 signoff-eco2 \
	signoff-eco12
signoff:
	mkdir -p build
	$(call stamp,make signoff at $$(git rev-parse --short HEAD))
	$(MAKE) signoff-flow
	$(MAKE) signoff-repair
	$(MAKE) -k -j2 signoff-base late-eco1 SIGNOFF_CORES=10; first=$$?; \
	$(MAKE) -k -j2 signoff-eco1 late-eco2 SIGNOFF_CORES=10; second=$$?; \
	$(MAKE) -k -j2 signoff-eco2 late-eco12 SIGNOFF_CORES=10; third=$$?; \
	$(MAKE) signoff-eco12 SIGNOFF_CORES=10; fourth=$$?; \
	$(MAKE) signoff-releases SIGNOFF_CORES=10; fifth=$$?; \
	[ "$$first$$second$$third$$fourth$$fifth" = 00000 ]

signoff-flow:
	$(STAGE) synth --in "rtl $(FLOW_INPUTS)" $(FLOW_TEXT) --out "$(call stage_results,1_synth,odb sdc)" \
		-- $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(STAGE) floorplan --in "$(call stage_results,1_synth,odb sdc) $(FLOW_INPUTS) \
		$(addprefix flow/scripts/,pins.tcl scan_swap.tcl macros.tcl pdn.tcl spares.tcl)" $(FLOW_TEXT) \
		--out "$(call stage_results,2_floorplan,odb sdc)" -- $(ORFS) do-floorplan
	$(STAGE) place --in "$(call stage_results,2_floorplan,odb sdc) $(FLOW_INPUTS) \
		$(addprefix flow/scripts/,global_place_post.tcl scan_stitch.tcl scan_enable_tree.tcl resize_post.tcl)" $(FLOW_TEXT) \
		--out "$(call stage_results,3_place,odb sdc)" -- $(ORFS) do-place
	$(STAGE) cts --in "$(call stage_results,3_place,odb sdc) $(FLOW_INPUTS) \
		$(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl clock_sinks.tcl)" $(FLOW_TEXT) \
		--out "$(call stage_results,4_cts,odb sdc)" -- $(ORFS) do-cts
	$(STAGE) grt --in "$(call stage_results,4_cts,odb sdc) $(FLOW_INPUTS) $(addprefix flow/scripts/,global_route_pre.tcl global_route_post.tcl)" $(FLOW_TEXT) \
		--out "$(call stage_results,5_1_grt,odb sdc)" -- $(ORFS) do-5_1_grt
	$(STAGE) route --in "$(call stage_results,5_1_grt,odb sdc) $(FLOW_INPUTS)" $(FLOW_TEXT) \
		--out "$(call stage_results,5_route,odb sdc)" -- $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(STAGE) finish --in "$(call stage_results,5_route,odb sdc) $(FLOW_INPUTS) flow/scripts/final_pre.tcl" $(FLOW_TEXT) \
		--out "$(call stage_results,6_final,odb sdc spef def v gds)" -- $(ORFS) do-finish do-gds

# repair stage
REPAIR_TEXT = $(FLOW_TEXT) --text "$(REPAIR_ROUTE) $(filter-out REPAIR_BASE=%,$(REPAIR_ARGS))"
signoff-repair:
	$(STAGE) repair-edit --in "$(call stage_results,6_final,odb sdc spef) $(FLOW_INPUTS) \
		$(addprefix flow/scripts/,repair_vt.tcl repair_edit.tcl clock_sinks.tcl)" $(REPAIR_TEXT) \
		--out "$(REPAIR_RESULTS)/6_0_repair_placed.odb $(REPAIR_RESULTS)/6_0_repair_nets.txt" \
		-- $(MAKE) --no-print-directory repair-edit
	$(STAGE) repair-route --in "$(REPAIR_RESULTS)/6_0_repair_placed.odb $(REPAIR_RESULTS)/6_0_repair_nets.txt \
		$(FLOW_INPUTS) flow/scripts/repair_route.tcl flow/route_strip.txt" $(REPAIR_TEXT) \
		--out "$(REPAIR_RESULTS)/6_1_fill.odb" -- $(MAKE) --no-print-directory repair-route
	$(call routed_back,$(REPAIR_RESULTS))
	$(STAGE) repair-finish --in "$(REPAIR_RESULTS)/6_1_fill.odb $(FLOW_INPUTS) \
		$(addprefix flow/scripts/,repair_vt.tcl final_pre.tcl)" $(REPAIR_TEXT) \
		--out "$(addprefix $(REPAIR_RESULTS)/6_final.,odb sdc spef def v gds)" -- $(MAKE) --no-print-directory repair-finish

# late changes
# Each is keyed on the repaired base's final files, the change's own sources
# and the flow's scripts that it runs. Of the documents, the late changes read
# the two that their patches edit (the specification and the interface).
ECO_INPUTS = $(addprefix $(REPAIR_RESULTS)/6_final.,odb sdc spef def v) $(call stage_results,1_2_yosys,v) \
	$(call stage_results,1_synth,odb) $(BASE_REPORTS)/scan_chains.rpt eco rtl tb model doc/spec.rst doc/interface.rst \
	design.json $(FLOW_INPUTS)
ECO_TEXT = $(FLOW_TEXT) --text "$(ECO_ROUTE) $(ECO_CORES)"
BASE_REPORTS = $(FLOW_WORK)/reports/asap7/hai/base
late_results = $(addprefix $(FLOW_WORK)/results/asap7/hai/$(1)/,$(2))

define late_change
	$(STAGE) $(1)-edit --in "$(ECO_INPUTS) $(3)" $(ECO_TEXT) \
		--out "$(call late_results,$(1),6_0_repair_placed.odb 6_0_repair_nets.txt)" \
		-- $(MAKE) --no-print-directory -j1 eco-gold $(ECO_NETLIST) $(1)-synth $(1)-reference $(1)-locate $(1)-edit-run
	$(STAGE) $(1)-route --in "$(call late_results,$(1),6_0_repair_placed.odb 6_0_repair_nets.txt) \
		$(FLOW_INPUTS) flow/scripts/repair_route.tcl flow/route_strip.txt $(wildcard flow/route_strip_$(1).txt)" $(ECO_TEXT) \
		--out "$(call late_results,$(1),6_1_fill.odb)" -- $(MAKE) --no-print-directory -j1 $(1)-route
	$(call routed_back,$(FLOW_WORK)/results/asap7/hai/$(1))
	$(STAGE) $(1)-finish --in "$(call late_results,$(1),6_1_fill.odb) $(ECO_INPUTS) $(3) \
		$(addprefix flow/scripts/,repair_vt.tcl final_pre.tcl) scripts/mask_layers.py scripts/masks.mk $(4)" $(ECO_TEXT) \
		--out "$(call late_results,$(1),6_final.odb 6_final.sdc 6_final.spef 6_final.def 6_final.v 6_final.gds)" \
		-- $(MAKE) --no-print-directory -j1 $(or $(FINISH_$(1)),$(1)-finish) $(2)
endef

late-eco1:
	$(call late_change,eco1,eco1-check)

late-eco2:
	$(call late_change,eco2,eco2-check eco2-scan eco2-masks,,flow/scripts/restore_fill.tcl)

# Poison reporting on strict ordering starts from eco1's final database and
# reads eco2's located nets on the synthesized netlist for its reference.
late-eco12:
	$(call late_change,eco12,eco12-check eco12-scan eco12-masks,$(addprefix $(call late_results,eco1,6_final.),odb sdc spef def v),\
		flow/scripts/keep_fill.tcl)

# eco2 takes the base's fill back
# eco2's route fills the free sites again, and in r18 split 12 gaps other
# than the base's fill did, which the sign-off's frozen base_layers check
# counts as changes. The final step puts the base's fill back in place of the
# route's (flow/scripts/restore_fill.tcl) before the report and the stream,
# setting the route's copy aside and putting it back afterwards.
FINISH_eco2 = eco2-finish-kept-fill
.PHONY: eco2-finish-kept-fill
eco2-finish-kept-fill:
	cp $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/6_1_routed.odb
	FILL_START=$(REPAIR_RESULTS)/6_final.odb FILL_DATABASE=$(ECO2_RESULTS)/6_1_fill.odb \
		openroad -no_init -no_splash -exit -threads 4 flow/scripts/restore_fill.tcl \
		> $(FLOW_WORK)/logs/asap7/hai/eco2/restore_fill.log 2>&1 && tail -1 $(FLOW_WORK)/logs/asap7/hai/eco2/restore_fill.log && \
		$(ECO_RUN) FLOW_VARIANT=eco2 do-6_report do-gds; status=$$?; \
	mv $(ECO2_RESULTS)/6_1_routed.odb $(ECO2_RESULTS)/6_1_fill.odb; exit $$status

# eco12 keeps eco1's fill
# The edit takes the fill out and the route fills every free site again with
# regular-threshold fillers, but eco1's final step gave three fillers beside
# its swapped cells the low threshold (r16: the LVT layer of eco12's first
# GDS differed from eco1's by three fillers). The final step gives each
# filler its start's master (flow/scripts/keep_fill.tcl) before the report
# and the stream, setting the route's copy aside and putting it back as the
# threshold-voltage step does (report_with_vt in flow/flow.mk). On eco2's
# routed database the same script changes nothing (r16: 149,321 fillers as
# in the base, none to change), so eco2 keeps its plain final step.
FINISH_eco12 = eco12-finish-kept-fill
.PHONY: eco12-finish-kept-fill
eco12-finish-kept-fill:
	cp $(ECO12_RESULTS)/6_1_fill.odb $(ECO12_RESULTS)/6_1_routed.odb
	FILL_START=$(ECO1_RESULTS)/6_final.odb FILL_DATABASE=$(ECO12_RESULTS)/6_1_fill.odb \
		openroad -no_init -no_splash -exit -threads 4 flow/scripts/keep_fill.tcl \
		> $(FLOW_WORK)/logs/asap7/hai/eco12/keep_fill.log 2>&1 && tail -1 $(FLOW_WORK)/logs/asap7/hai/eco12/keep_fill.log && \
		$(ECO12_RUN) do-6_report do-gds; status=$$?; \
		mv $(ECO12_RESULTS)/6_1_routed.odb $(ECO12_RESULTS)/6_1_fill.odb; exit $$status

# sign-off of each revision
# The checks, views and both sign-off runs are keyed on the revision's final
# files and on everything that the checks and the sign-off read. A run counts
# only when it ends in SIGNOFF PASS. The checks and views run whatever the
# sign-off's verdict.
FINAL_CHECKS = SCAN_STITCHED=1 FINAL_DATABASE=$(REPAIR_RESULTS)/6_final.odb FINAL_SDC=$(REPAIR_RESULTS)/6_final.sdc \
	FINAL_DEF=$(REPAIR_RESULTS)/6_final.def FINAL_SPEF=$(REPAIR_RESULTS)/6_final.spef
REVISION_RESULTS = $(FLOW_WORK)/results/asap7/hai/$(1)
REVISION_CHECKS = SCAN_STITCHED=1 CHECK_WORK=build/checks/$(1) FINAL_DATABASE=$(REVISION_RESULTS)/6_final.odb \
	FINAL_SDC=$(REVISION_RESULTS)/6_final.sdc FINAL_DEF=$(REVISION_RESULTS)/6_final.def \
	FINAL_SPEF=$(REVISION_RESULTS)/6_final.spef
SIGNOFF_CORES = 4
# A route of the whole block takes 28 to 33 GB and a sign-off run at six
# jobs about 17 GB; side by side they went over the machine's 48 GB (r13:
# eco1's route was killed for memory beside the base's sign-off), so the
# sign-off runs take the routes' lock, and only the lighter steps (edits,
# final reports, checks, views) run beside a route or a sign-off.
SIGNOFF_LOCK = $(ROUTE_LOCK)
SIGNOFF_TEXT = --text "$(shell $(SIGNOFF) --version 2>&1)"
SIGNOFF_INPUTS = $(call stage_results,1_2_yosys,v) $(call stage_results,3_3_place_gp,odb) \
	rtl tb model design.json models signoff constraints scripts tests $(FLOW_INPUTS)

# The project's checks and the views come first: they are light, and run
# while a route holds the lock. Runs that record write the same runs table,
# so they and the release runs, which compare with it, take turns, under the
# routes' lock; the lock is taken outside the step, so that its time and
# memory are the run's own. Arguments: the revision, its results folder, its
# configuration, the checks' settings, the views' settings and its own
# inputs.
define revision_signoff
	$(STAGE) $(1)-checks --in "$(addprefix $(2)/6_final.,odb sdc spef def v) $(SIGNOFF_INPUTS) $(6)" \
		$(SIGNOFF_TEXT) -- $(MAKE) --no-print-directory -j1 checks $(4); \
	checks=$$?; $(STAGE) $(1)-views --in "$(addprefix $(2)/6_final.,odb gds) $(SIGNOFF_INPUTS)" $(SIGNOFF_TEXT) \
		--out "build/views/$(1)/hai.gds" -- $(MAKE) --no-print-directory -j1 views $(5); \
	views=$$?; flock $(SIGNOFF_LOCK) $(STAGE) $(1)-record --in "$(addprefix $(2)/6_final.,odb gds) $(SIGNOFF_INPUTS) $(6)" \
		$(SIGNOFF_TEXT) --pass "SIGNOFF PASS" -- $(SIGNOFF) run $(3) -j $(SIGNOFF_CORES) --record; \
	[ "$$checks$$views$$?" = 000 ]
endef

# The release runs come after every revision is recorded, so that no route
# waits behind them. Arguments: the revision, its results folder, its
# configuration and its own inputs.
define revision_release
	flock $(SIGNOFF_LOCK) $(STAGE) $(1)-release --in "$(addprefix $(2)/6_final.,odb gds) $(SIGNOFF_INPUTS) $(4)" \
		$(SIGNOFF_TEXT) --pass "SIGNOFF PASS" \
		-- $(SIGNOFF) run $(3) -j $(SIGNOFF_CORES) --release --out build/signoff/$(1)_release
endef

.PHONY: signoff-releases
signoff-releases:
	$(call revision_release,base,$(REPAIR_RESULTS),$(CONFIG),); base=$$?; \
	$(call revision_release,eco1,$(call REVISION_RESULTS,eco1),signoff/hai_eco1.toml,eco $(REPAIR_RESULTS)/6_final.odb); \
	eco1=$$?; \
	$(call revision_release,eco2,$(call REVISION_RESULTS,eco2),signoff/hai_eco2.toml,eco $(REPAIR_RESULTS)/6_final.odb); \
	eco2=$$?; \
	$(call revision_release,eco12,$(call REVISION_RESULTS,eco12),signoff/hai_eco12.toml,\
		eco $(call REVISION_RESULTS,eco1)/6_final.odb); \
	[ "$$base$$eco1$$eco2$$?" = 0000 ]

signoff-base:
	$(call revision_signoff,base,$(REPAIR_RESULTS),$(CONFIG),$(FINAL_CHECKS),,)

signoff-eco1:
	$(call revision_signoff,eco1,$(call REVISION_RESULTS,eco1),signoff/hai_eco1.toml,$(call REVISION_CHECKS,eco1),\
		VIEWS_RESULTS=$(call REVISION_RESULTS,eco1) VIEWS_DIR=build/views/eco1,eco $(REPAIR_RESULTS)/6_final.odb)

signoff-eco2:
	$(call revision_signoff,eco2,$(call REVISION_RESULTS,eco2),signoff/hai_eco2.toml,$(call REVISION_CHECKS,eco2),\
		VIEWS_RESULTS=$(call REVISION_RESULTS,eco2) VIEWS_DIR=build/views/eco2,eco $(REPAIR_RESULTS)/6_final.odb)

signoff-eco12:
	$(call revision_signoff,eco12,$(call REVISION_RESULTS,eco12),signoff/hai_eco12.toml,$(call REVISION_CHECKS,eco12),\
		VIEWS_RESULTS=$(call REVISION_RESULTS,eco12) VIEWS_DIR=build/views/eco12,eco $(call REVISION_RESULTS,eco1)/6_final.odb)
