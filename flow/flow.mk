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

.PHONY: synth floorplan place cts grt route final eco flow-clean ci-flow layout-image timing-report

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

# ECO on the routed database
# The repairs run on the base variant's final database and its parasitics, and
# the eco variant then gets the flow's own final report and stream.
ECO_VARIANT ?= eco
ECO_ARGS = FLOW_VARIANT=$(ECO_VARIANT) ECO_BASE=$(abspath $(FLOW_RESULTS)) \
	ECO_HOLD_MARGIN=4 ECO_ROUTE_ITERATIONS=12

eco:
	$(ORFS) run $(ECO_ARGS) RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl) RUN_LOG_NAME_STEM=eco_route
	$(ORFS) $(ECO_ARGS) do-6_report do-gds
