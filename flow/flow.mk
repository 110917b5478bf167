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

.PHONY: synth floorplan place cts grt route final repair repair-route repair-finish flow-clean ci-flow layout-image timing-report clock-report \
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
	REPAIR_HOLD_MARGIN=4 REPAIR_ROUTE_ITERATIONS=12
REPAIR_RESULTS = $(FLOW_WORK)/results/asap7/hai/$(REPAIR_VARIANT)

REPAIR_LOGS = $(FLOW_WORK)/logs/asap7/hai/$(REPAIR_VARIANT)

repair:
	$(ORFS) run $(REPAIR_ARGS) RUN_SCRIPT=$(abspath flow/scripts/repair_edit.tcl) RUN_LOG_NAME_STEM=repair_edit
	$(MAKE) --no-print-directory repair-route
	$(MAKE) --no-print-directory repair-finish

# The final report extracts the routed wires; hold misses on them are mended
# by threshold-voltage swaps, which need no routing, and the report and the
# stream are then made again. Argument: the flow's call with the variant's
# settings.
define report_with_vt
	$(1) do-6_report
	$(1) run RUN_SCRIPT=$(abspath flow/scripts/repair_vt.tcl) RUN_LOG_NAME_STEM=repair_vt REPAIR_HOLD_MARGIN=4
	$(1) do-6_report do-gds
endef

repair-finish:
	$(call report_with_vt,$(ORFS) $(REPAIR_ARGS))

# The instance of each pin that DRT-1231 names in a stopped attempt is added
# to the list whose nets the next attempt strips. Arguments: the flow's call
# with the variant's settings, its results folder, its logs folder and the
# stem of the attempts' logs. The late changes route the same way, at the
# flow's thread count. A detailed route on the whole block takes about 25 GB
# at 12 threads even when few nets changed, so the routes of one build folder
# wait for each other.
ROUTE_LOCK = $(abspath $(FLOW_WORK))/detailed_route.lock

define route_attempts
	rm -f $(2)/6_0_repair_stuck.txt
	for attempt in 1 2 3; do \
		flock $(ROUTE_LOCK) $(1) NUM_CORES=$(FLOW_CORES) run RUN_SCRIPT=$(abspath flow/scripts/repair_route.tcl) RUN_LOG_NAME_STEM=$(4)_$$attempt && exit 0; \
		sed -n -E 's/^\[ERROR DRT-1231\] Pin (.*)\/[^/]* does not have access point.*/\1/p' \
			$(3)/$(4)_$$attempt.log > $(2)/6_0_repair_new.txt; \
		[ -s $(2)/6_0_repair_new.txt ] || exit 1; \
		cat $(2)/6_0_repair_new.txt >> $(2)/6_0_repair_stuck.txt; \
	done; exit 1
endef

repair-route:
	$(call route_attempts,$(ORFS) $(REPAIR_ARGS),$(REPAIR_RESULTS),$(REPAIR_LOGS),repair_route)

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
