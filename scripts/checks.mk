FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/orfs
FLOW_CONFIG ?= flow/config.mk
FLOW_RESULTS ?= $(FLOW_WORK)/results/asap7/hai/base
FLOW_REPORTS ?= $(FLOW_WORK)/reports/asap7/hai/base
CHECK_WORK ?= build/checks

PLACED_DATABASE ?= $(FLOW_RESULTS)/3_3_place_gp.odb
FINAL_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
FINAL_SDC ?= $(FLOW_RESULTS)/6_final.sdc
FINAL_DEF ?= $(FLOW_RESULTS)/6_final.def
FINAL_SPEF ?= $(wildcard $(FLOW_RESULTS)/6_final.spef)
SCAN_DATABASE ?= $(FINAL_DATABASE)
SCAN_TABLE ?= $(FLOW_REPORTS)/scan_chains.rpt
SYNTH_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v

CHECK_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_CONFIG=$(abspath $(FLOW_CONFIG)) PROJECT_DIR=$(CURDIR)
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 4

# The flow's run target gives the check the flow's corners and libraries, and
# keeps its log under the checks' own folder.
CHECK_ORFS = $(ORFS) WORK_HOME=$(abspath $(CHECK_WORK)/orfs_run) NUM_CORES=4

.PHONY: checks check-fourstate check-fourstate-netlist check-scan check-floorplan check-design \
	check-cases case-fourstate case-scan case-floorplan case-design

checks: check-fourstate check-floorplan check-scan check-design

check-fourstate:
	scripts/fourstate.sh

check-fourstate-netlist:
	scripts/fourstate.sh $(SYNTH_NETLIST)

check-scan:
	scripts/scan_shift.sh $(SCAN_DATABASE) $(SCAN_TABLE)

# Set SCAN_STITCHED=1 to fail on a database whose chains are not stitched.
check-floorplan:
	$(CHECK_ENV) DATABASE=$(PLACED_DATABASE) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-design:
	DATABASE=$(abspath $(FINAL_DATABASE)) SDC=$(abspath $(FINAL_SDC)) SPEF=$(abspath $(FINAL_SPEF)) DEF=$(abspath $(FINAL_DEF)) \
		$(CHECK_ENV) $(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_design.tcl RUN_LOG_NAME_STEM=check_design

# bad inputs
# Each case passes only when its check fails for the reason the case plants.
check-cases: case-fourstate case-scan case-floorplan case-design case-mask-layers

case-fourstate:
	! FOURSTATE_OUT=$(CHECK_WORK)/case_fourstate scripts/fourstate.sh \
		--patch tests/cases/fourstate_ready_unreset.patch > $(CHECK_WORK)/case_fourstate.log 2>&1
	grep -q "^unknown ioa_req_ready" $(CHECK_WORK)/case_fourstate.log

case-scan:
	mkdir -p $(CHECK_WORK)/case_scan
	DATABASE=$(SCAN_DATABASE) OUTPUT=$(CHECK_WORK)/case_scan/skipped.odb \
		$(CHECK_OPENROAD) tests/cases/scan_skip_flop.tcl > $(CHECK_WORK)/case_scan/make.log 2>&1
	! SCAN_OUT=$(CHECK_WORK)/case_scan/run scripts/scan_shift.sh $(CHECK_WORK)/case_scan/skipped.odb \
		$(SCAN_TABLE) > $(CHECK_WORK)/case_scan.log 2>&1
	grep -q "shifts as length" $(CHECK_WORK)/case_scan.log

case-floorplan:
	mkdir -p $(CHECK_WORK)/case_floorplan
	DATABASE=$(PLACED_DATABASE) OUTPUT=$(CHECK_WORK)/case_floorplan/bad.odb \
		$(CHECK_OPENROAD) tests/cases/floorplan_misplaced.tcl > $(CHECK_WORK)/case_floorplan/make.log 2>&1
	! $(CHECK_ENV) DATABASE=$(CHECK_WORK)/case_floorplan/bad.odb SCAN_STITCHED=1 \
		$(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECK_WORK)/case_floorplan.log 2>&1
	grep -q "^CHECK pin_sides FAIL" $(CHECK_WORK)/case_floorplan.log
	grep -q "^CHECK macro_orientation FAIL" $(CHECK_WORK)/case_floorplan.log

case-design:
	mkdir -p $(CHECK_WORK)/case_design
	DATABASE=$(FINAL_DATABASE) OUTPUT=$(CHECK_WORK)/case_design/bad.odb \
		$(CHECK_OPENROAD) tests/cases/design_slvt.tcl > $(CHECK_WORK)/case_design/make.log 2>&1
	! DATABASE=$(abspath $(CHECK_WORK)/case_design/bad.odb) SDC=$(abspath $(FINAL_SDC)) \
		SPEF=$(abspath $(FINAL_SPEF)) DEF=$(abspath $(FINAL_DEF)) $(CHECK_ENV) $(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_design.tcl \
		RUN_LOG_NAME_STEM=case_design > $(CHECK_WORK)/case_design.log 2>&1
	grep -q "^CHECK slvt_share FAIL" $(CHECK_WORK)/case_design.log
	grep -q "^CHECK m7_tracks_free FAIL" $(CHECK_WORK)/case_design.log
	grep -q "^CHECK issue_loop_slack FAIL" $(CHECK_WORK)/case_design.log
