FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/orfs

MASK_START ?= $(FLOW_WORK)/results/asap7/hai/repair/6_final.gds
MASK_REVISION ?= $(FLOW_WORK)/results/asap7/hai/eco2/6_final.gds
MASK_REPORT ?= build/masks/mask_layers.rpt
MASK_LAYER_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
MASK_THREADS ?= 4
MASK_COMPARE = klayout -zz -r scripts/mask_layers.py -rd layer_map=$(MASK_LAYER_MAP) -rd threads=$(MASK_THREADS)

.PHONY: mask-layers case-mask-layers

# layers whose shapes differ between two revisions' GDS
mask-layers:
	mkdir -p $(dir $(MASK_REPORT))
	$(MASK_COMPARE) -rd start=$(MASK_START) -rd revision=$(MASK_REVISION) -rd report=$(MASK_REPORT)

# bad inputs
# A file that is not GDS, and a GDS with two top cells, must each stop the
# comparison with its own message and leave no report.
MASK_CASE_WORK = build/masks/cases

case-mask-layers:
	rm -rf $(MASK_CASE_WORK)
	mkdir -p $(MASK_CASE_WORK)
	printf 'not a layout\n' > $(MASK_CASE_WORK)/text.gds
	! $(MASK_COMPARE) -rd start=$(MASK_CASE_WORK)/text.gds -rd revision=$(MASK_CASE_WORK)/text.gds \
		-rd report=$(MASK_CASE_WORK)/text.rpt > $(MASK_CASE_WORK)/text.log 2>&1
	grep -q "text.gds: not a GDS file" $(MASK_CASE_WORK)/text.log
	test ! -e $(MASK_CASE_WORK)/text.rpt
	klayout -zz -r tests/cases/mask_two_tops.py -rd output=$(MASK_CASE_WORK)/two_tops.gds
	! $(MASK_COMPARE) -rd start=$(MASK_CASE_WORK)/two_tops.gds -rd revision=$(MASK_CASE_WORK)/two_tops.gds \
		-rd report=$(MASK_CASE_WORK)/two_tops.rpt > $(MASK_CASE_WORK)/two_tops.log 2>&1
	grep -q "two_tops.gds: 2 top cells (hai, hai_spare), expected exactly one" $(MASK_CASE_WORK)/two_tops.log
	test ! -e $(MASK_CASE_WORK)/two_tops.rpt
