FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/orfs
FLOW_CONFIG ?= flow/config.mk

# The thread count is fixed so that placement and routing repeat from run to run.
FLOW_CORES = 12

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/hai/base

.PHONY: synth floorplan place cts grt route final repair repair-edit repair-route repair-finish flow-clean ci-flow layout-image timing-report clock-report \
	congestion-image ir-maps

synth floorplan place cts grt route:
	$(ORFS) $@

final:
	$(ORFS) finish

flow-clean:
	rm -rf $(FLOW_WORK)

ci-flow:
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks

LAYOUT_STAGE ?= 3_place
LAYOUT_IMAGE ?= runs/hai_$(LAYOUT_STAGE).png

layout-image:
	mkdir -p $(dir $(LAYOUT_IMAGE))
	LAYOUT_DB=$(FLOW_RESULTS)/$(LAYOUT_STAGE).odb LAYOUT_BOXES=$(FLOW_WORK)/$(LAYOUT_STAGE).boxes \
		openroad -no_init -exit flow/scripts/layout_image.tcl
	klayout -zz -r flow/scripts/layout_image.py -rd boxes=$(FLOW_WORK)/$(LAYOUT_STAGE).boxes \
		-rd image=$(LAYOUT_IMAGE)

REPORT_STAGE ?= 3_place
REPORT_MODE ?= func

timing-report:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_timing.tcl) RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE)_$(REPORT_MODE) \
		REPORT_STAGE=$(REPORT_STAGE) REPORT_SDC=constraints/hai_$(REPORT_MODE).sdc

# repair stage on the routed database
# The base revision's last repairs run on its final database and parasitics,
# into a variant of their own whose final database the late changes start
# from. A detailed route that stops on a pin without access is started again
# with that instance's nets stripped, at most three times.
REPAIR_VARIANT ?= repair
REPAIR_ARGS = FLOW_VARIANT=$(REPAIR_VARIANT) REPAIR_BASE=$(abspath $(FLOW_RESULTS)) \
	REPAIR_HOLD_MARGIN=4 $(if $(filter fresh,$(REPAIR_ROUTE)),ROUTE_FRESH=1 REPAIR_ROUTE_ITERATIONS=64,REPAIR_ROUTE_ITERATIONS=12)
REPAIR_RESULTS = $(FLOW_WORK)/results/asap7/hai/$(REPAIR_VARIANT)

REPAIR_LOGS = $(FLOW_WORK)/logs/asap7/hai/$(REPAIR_VARIANT)

# The threshold-voltage step runs first on a copy of the base's final
# database and parasitics: its swaps need no route, and an edit that finds
# nothing left to mend changes no net, so that nothing is routed again.
# Both run in a working variant of their own (repair_edit), and only the
# edit's two outputs are copied into the repair stage's folder: the copies
# they work on bear the names of the route's output (6_1_fill.odb) and of
# the final step's parasitics (6_final.spef), so that an edit made again
# beside a kept route overwrote that route's output (run r14's restart).
REPAIR_EDIT_VARIANT = $(REPAIR_VARIANT)_edit
REPAIR_EDIT_RESULTS = $(FLOW_WORK)/results/asap7/hai/$(REPAIR_EDIT_VARIANT)
repair-edit:
	mkdir -p $(REPAIR_RESULTS) $(REPAIR_EDIT_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(REPAIR_EDIT_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_final.spef $(REPAIR_EDIT_RESULTS)/6_final.spef
	$(ORFS) run $(REPAIR_ARGS) FLOW_VARIANT=$(REPAIR_EDIT_VARIANT) RUN_SCRIPT=$(abspath flow/scripts/repair_vt.tcl) \
		RUN_LOG_NAME_STEM=repair_vt_base
	$(ORFS) run $(REPAIR_ARGS) FLOW_VARIANT=$(REPAIR_EDIT_VARIANT) RUN_SCRIPT=$(abspath flow/scripts/repair_edit.tcl) \
		RUN_LOG_NAME_STEM=repair_edit
	cp $(REPAIR_EDIT_RESULTS)/6_0_repair_placed.odb $(REPAIR_EDIT_RESULTS)/6_0_repair_nets.txt $(REPAIR_RESULTS)/

repair: repair-edit
	$(MAKE) --no-print-directory repair-route
	$(MAKE) --no-print-directory repair-finish

# The final report extracts the routed wires; hold misses on them are mended
# by threshold-voltage swaps, which need no routing, and the report and the
# stream are then made again. The swaps are written into the routed database
# that the flow's final report reads (6_1_fill.odb), which is also the finish
# step's keyed input in make signoff: the route's copy is set aside first and
# put back at the end, whether the step passed or failed, so that a restart
# finds its input as the route left it. Arguments: the flow's call with the
# variant's settings, and the variant's results folder.
define report_with_vt
	$(1) do-6_report
	cp $(2)/6_1_fill.odb $(2)/6_1_routed.odb; \
	$(1) run RUN_SCRIPT=$(abspath flow/scripts/repair_vt.tcl) RUN_LOG_NAME_STEM=repair_vt REPAIR_HOLD_MARGIN=4 && \
	$(1) do-6_report do-gds; status=$$?; \
	mv $(2)/6_1_routed.odb $(2)/6_1_fill.odb; exit $$status
endef

# After a stop inside that step, the route's copy is put back before the
# step's key is computed. Argument: the variant's results folder.
routed_back = if [ -f $(1)/6_1_routed.odb ]; then mv $(1)/6_1_routed.odb $(1)/6_1_fill.odb; fi

repair-finish:
	$(call report_with_vt,$(ORFS) $(REPAIR_ARGS),$(REPAIR_RESULTS))

# The instance of each pin that DRT-1231 names in a stopped attempt is added
# to the list whose nets the next attempt strips, for up to five attempts
# (r16's eco1 route needed three, and eco2's on the same base stopped on the
# same pins in turn). Before that, the pin's
# shapes, its access points and its kept wire's points near it are written
# to the attempt's _stuck log (flow/scripts/route_stuck.tcl). Arguments: the flow's call
# with the variant's settings, its results folder, its logs folder and the
# stem of the attempts' logs. The late changes route the same way, at the
# flow's thread count. A detailed route on the whole block takes about 25 GB
# at 12 threads even when few nets changed, so the routes of one build folder
# wait for each other.
ROUTE_LOCK = $(abspath $(FLOW_WORK))/detailed_route.lock
# instances stripped before the first attempt, by the attempts' log stem;
# a late change's own list (flow/route_strip_<revision>.txt) keys its route
ROUTE_STRIP = flow/route_strip.txt

define route_attempts
	cat $(abspath $(ROUTE_STRIP) $(wildcard flow/route_strip_*.txt)) | sed -n -E 's/^$(4) +([^ ]+).*/\1/p' > $(2)/6_0_repair_stuck.txt
	for attempt in 1 2 3 4 5; do \
		flock $(ROUTE_LOCK) $(1) NUM_CORES=$(FLOW_CORES) run RUN_SCRIPT=$(abspath flow/scripts/repair_route.tcl) RUN_LOG_NAME_STEM=$(4)_$$attempt && exit 0; \
		sed -n -E 's/^\[ERROR DRT-1231\] Pin (.*)\/[^/]* does not have access point.*/\1/p' \
			$(3)/$(4)_$$attempt.log > $(2)/6_0_repair_new.txt; \
		[ -s $(2)/6_0_repair_new.txt ] || exit 1; \
		STUCK_DATABASE=$(2)/6_0_repair_placed.odb STUCK_PINS="$$(sed -n -E \
			's/^\[ERROR DRT-1231\] Pin (.*) does not have access point.*/\1/p' $(3)/$(4)_$$attempt.log)" \
			openroad -no_init -no_splash -exit -threads 4 $(abspath flow/scripts/route_stuck.tcl) \
			> $(3)/$(4)_$${attempt}_stuck.log 2>&1 || echo "pin report failed, see $(3)/$(4)_$${attempt}_stuck.log"; \
		grep -E '^(pin|  )' $(3)/$(4)_$${attempt}_stuck.log; \
		cat $(2)/6_0_repair_new.txt >> $(2)/6_0_repair_stuck.txt; \
	done; exit 1
endef

# held route: the changed nets alone
# route_hold.py holds every net that kept its wires as special wiring and
# writes a DEF; route_held.tcl reads it and routes the rest, on its own and at
# a few gigabytes; route_splice.py copies the new wires into the edited
# database, and repair_route.tcl adds the fill. A round that ends with
# violations names the held nets in the way: the next round releases them and
# their neighbours (route_hold.py), up to HELD_ROUNDS rounds, after which the
# route has failed. Each round's released nets and report are kept, and
# HELD_FROM = n starts again at round n from round n-1's files. The arguments
# are those of route_attempts.
HELD_CORES = 6
HELD_ROUNDS = 3
HELD_FROM ?= 1
HELD_PYTHON = openroad -python -no_splash -exit

define held_route
	$(if $(filter 1,$(HELD_FROM)),rm -rf $(2)/held && mkdir -p $(2)/held $(3),\
		cp $(2)/held/release_$(shell expr $(HELD_FROM) - 1).txt $(2)/held/release.txt)
	markers=$(if $(filter 1,$(HELD_FROM)),,$(2)/held/drc_$(shell expr $(HELD_FROM) - 1).rpt); \
	for round in $$(seq $(HELD_FROM) $(HELD_ROUNDS)); do \
		ROUTE_INPUT=$(2)/6_0_repair_placed.odb ROUTE_HELD_DEF=$(2)/held/held.def ROUTE_NETS=$(2)/held/nets.txt \
			ROUTE_RELEASE=$(2)/held/release.txt ROUTE_MARKERS=$$markers \
			$(HELD_PYTHON) $(abspath flow/scripts/route_hold.py) > $(3)/$(4)_hold_$$round.log 2>&1 || \
			{ tail -5 $(3)/$(4)_hold_$$round.log; exit 1; }; \
		tail -1 $(3)/$(4)_hold_$$round.log; \
		cp $(2)/held/release.txt $(2)/held/release_$$round.txt; \
		$(1) NUM_CORES=$(HELD_CORES) run RUN_SCRIPT=$(abspath flow/scripts/route_held.tcl) \
			RUN_LOG_NAME_STEM=$(4)_held_$$round ROUTE_HELD_DEF=$(2)/held/held.def ROUTE_NETS=$(2)/held/nets.txt \
			ROUTE_ROUTED=$(2)/held/routed.odb ROUTE_DRC=$(2)/held/drc_$$round.rpt || exit 1; \
		count=$$(grep -c '^violation type:' $(2)/held/drc_$$round.rpt); \
		echo "held route, round $$round: $$count violations"; \
		[ "$$count" = 0 ] && break; \
		markers=$(2)/held/drc_$$round.rpt; \
	done; \
	[ "$$count" = 0 ] || { echo "held route: violations remain after $(HELD_ROUNDS) rounds"; exit 1; }
	ROUTE_INPUT=$(2)/6_0_repair_placed.odb ROUTE_ROUTED=$(2)/held/routed.odb ROUTE_NETS=$(2)/held/nets.txt \
		ROUTE_RELEASE=$(2)/held/release.txt ROUTE_OUTPUT=$(2)/held/spliced.odb \
		$(HELD_PYTHON) $(abspath flow/scripts/route_splice.py) > $(3)/$(4)_splice.log 2>&1 || \
		{ tail -5 $(3)/$(4)_splice.log; exit 1; }
	tail -1 $(3)/$(4)_splice.log
	$(1) NUM_CORES=$(HELD_CORES) run RUN_SCRIPT=$(abspath flow/scripts/repair_route.tcl) \
		RUN_LOG_NAME_STEM=$(4)_fill ROUTE_SPLICED=$(2)/held/spliced.odb
endef

# bad inputs of the held route's own checks, on a revision's held folder
# (HELD_CASE_RESULTS): a violation report with a line it can't read, and a
# splice whose patches are moved by one unit.
HELD_CASE_RESULTS ?= $(FLOW_WORK)/results/asap7/hai/eco1
HELD_CASE_WORK = $(FLOW_WORK)/held_cases

.PHONY: case-held-markers case-held-splice
case-held-markers:
	mkdir -p $(HELD_CASE_WORK)
	! ROUTE_INPUT=$(HELD_CASE_RESULTS)/6_0_repair_placed.odb ROUTE_HELD_DEF=$(HELD_CASE_WORK)/held.def \
		ROUTE_NETS=$(HELD_CASE_WORK)/nets.txt ROUTE_RELEASE=$(HELD_CASE_WORK)/release.txt \
		ROUTE_MARKERS=tests/cases/held_markers_bad.rpt \
		$(HELD_PYTHON) flow/scripts/route_hold.py > $(HELD_CASE_WORK)/markers.log 2>&1
	grep -q "line not understood" $(HELD_CASE_WORK)/markers.log

case-held-splice:
	mkdir -p $(HELD_CASE_WORK)
	! SPLICE_SCRIPT=flow/scripts/route_splice.py ROUTE_INPUT=$(HELD_CASE_RESULTS)/6_0_repair_placed.odb \
		ROUTE_ROUTED=$(HELD_CASE_RESULTS)/held/routed.odb ROUTE_NETS=$(HELD_CASE_RESULTS)/held/nets.txt \
		ROUTE_RELEASE=$(HELD_CASE_RESULTS)/held/release.txt ROUTE_OUTPUT=$(HELD_CASE_WORK)/spliced.odb \
		$(HELD_PYTHON) tests/cases/splice_shifted_patch.py > $(HELD_CASE_WORK)/splice.log 2>&1
	grep -q "shapes differ from the route's" $(HELD_CASE_WORK)/splice.log

# REPAIR_ROUTE = fresh (the default) removes every signal net's wires and
# routes the whole block from the global route's guides, at the base route's
# pass limit of 64; full routes the whole block again from the kept wires, as
# the repair stage of the frozen base did in r07, and stopped on DRT-1231 in
# r05 and twice in r10 (repair_route.tcl says why); held routes the changed
# nets alone, which left routing-rule violations against the held wires in
# r08. fresh and full both go through route_attempts.
REPAIR_ROUTE ?= fresh

repair-route:
	$(call $(if $(filter fresh full,$(REPAIR_ROUTE)),route_attempts,held_route),$(ORFS) $(REPAIR_ARGS),$(REPAIR_RESULTS),$(REPAIR_LOGS),repair_route)

# clock arrivals by branch, one corner a session
clock-report:
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/clock_report.tcl) RUN_LOG_NAME_STEM=clock_$(REPORT_STAGE)_$$corner \
			CORNERS=$$corner REPORT_STAGE=$(REPORT_STAGE) REPORT_SDC=constraints/hai_func.sdc || exit 1; \
	done

# global route usage by layer, over the read buffer channels
CONGESTION_IMAGE ?= runs/hai_congestion.png

congestion-image:
	mkdir -p $(dir $(CONGESTION_IMAGE))
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/congestion_map.tcl) RUN_LOG_NAME_STEM=congestion_map \
		CONGESTION_MAP=$(abspath $(FLOW_WORK))/congestion.map
	klayout -zz -r flow/scripts/map_image.py -rd values=$(FLOW_WORK)/congestion.map \
		-rd image=$(CONGESTION_IMAGE) -rd width=2100 -rd height=950

# static drop maps of the grid before and after the register files' straps
# The earlier grid script is taken from the revision before those straps, and
# both grids are analyzed on the same placed database with the same power.
IR_STAGE ?= 3_place
IR_BEFORE ?= 1c2d51c^
IR_WORK = $(FLOW_WORK)/ir
IR_IMAGES ?= runs/hai_ir

ir-maps:
	mkdir -p $(IR_WORK) $(dir $(IR_IMAGES))
	git show $(IR_BEFORE):flow/scripts/pdn.tcl > $(IR_WORK)/pdn_before.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/ir_map.tcl) RUN_LOG_NAME_STEM=ir_map_before \
		IR_STAGE=$(IR_STAGE) IR_GRID=before IR_PDN=$(abspath $(IR_WORK)/pdn_before.tcl) IR_DIR=$(abspath $(IR_WORK))
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/ir_map.tcl) RUN_LOG_NAME_STEM=ir_map_after \
		IR_STAGE=$(IR_STAGE) IR_GRID=after IR_PDN= IR_DIR=$(abspath $(IR_WORK))
	for map in vss_before vss_after vdd_before vdd_after; do \
		klayout -zz -r flow/scripts/map_image.py -rd values=$(IR_WORK)/$$map.map \
			-rd image=$(IR_IMAGES)_$$map.png -rd width=1400 -rd height=950 || exit 1; \
	done

# spare cells by kind
# flow/scripts/spare_report.tcl counts a database's spares by kind, those
# that a change connected, and their ties and dont_touch flags, and fails on
# a spare input without a net. spare-reports runs it on each revision's final
# database that the build folder holds.
SPARE_DATABASE ?= $(REPAIR_RESULTS)/6_final.odb
SPARE_REPORT ?= build/spares/base.rpt
SPARE_OPENROAD = openroad -no_init -no_splash -exit -threads 4
.PHONY: spare-report spare-reports case-spare-report

spare-report:
	mkdir -p $(dir $(SPARE_REPORT))
	SPARE_DATABASE=$(SPARE_DATABASE) SPARE_REPORT=$(SPARE_REPORT) \
		$(SPARE_OPENROAD) flow/scripts/spare_report.tcl > $(SPARE_REPORT:.rpt=.log) 2>&1
	cat $(SPARE_REPORT)

spare-reports:
	$(MAKE) --no-print-directory spare-report
	for revision in eco1 eco2 eco12; do \
		$(MAKE) --no-print-directory spare-report SPARE_DATABASE=$(FLOW_WORK)/results/asap7/hai/$$revision/6_final.odb \
			SPARE_REPORT=build/spares/$$revision.rpt || exit 1; \
	done

# bad input: a floating spare input, a spare flop on a gated clock and
# dont_touch, and an unused spare gate without dont_touch must each be named,
# and the report fail
SPARE_CASE_DATABASE ?= $(SPARE_DATABASE)
case-spare-report:
	rm -rf build/spares/case && mkdir -p build/spares/case
	DATABASE=$(SPARE_CASE_DATABASE) OUTPUT=build/spares/case/broken.odb \
		$(SPARE_OPENROAD) flow/cases/spare_broken.tcl > build/spares/case/broken.log 2>&1
	! SPARE_DATABASE=build/spares/case/broken.odb SPARE_REPORT=build/spares/case/broken.rpt \
		$(SPARE_OPENROAD) flow/scripts/spare_report.tcl > build/spares/case/report.log 2>&1
	grep -q "^problem: spare_0_nand2x1_[0-9]*/A: input without a net" build/spares/case/broken.rpt
	grep -q "^problem: spare_0_flop_[0-9]*: spare flop is dont_touch" build/spares/case/broken.rpt
	grep -q "^problem: spare_1_invx2_[0-9]*: unused spare gate is not dont_touch" build/spares/case/broken.rpt
	grep -q "^problem: spare_0_flop_[0-9]*: clock pin gated" build/spares/case/broken.rpt
	grep -q "^SPARES FAIL 4 problems" build/spares/case/broken.rpt
	! SPARE_DATABASE=build/spares/case/missing.odb SPARE_REPORT=build/spares/case/missing.rpt \
		$(SPARE_OPENROAD) flow/scripts/spare_report.tcl > build/spares/case/missing.log 2>&1
	grep -q "database build/spares/case/missing.odb not found" build/spares/case/missing.log
	echo "case-spare-report: the report failed on each bad input"
