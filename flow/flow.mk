FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/orfs
FLOW_CONFIG ?= flow/config.mk

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/hai/base

.PHONY: synth floorplan place cts route final flow-clean ci-flow layout-image

synth floorplan place cts route:
	$(ORFS) $@

final:
	$(ORFS) finish

flow-clean:
	rm -rf $(FLOW_WORK)

ci-flow:
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks

LAYOUT_IMAGE ?= doc/layout.png

layout-image:
	LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb LAYOUT_IMAGE=$(LAYOUT_IMAGE) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit flow/scripts/layout_image.tcl
