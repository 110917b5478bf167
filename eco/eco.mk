SIGNOFF ?= signoff
SIGNOFF_ARGS ?=
ECO_SOURCES = rtl tb doc model design.json

# strict ordering
ECO1_SOURCE = build/eco1/src
ECO1_CONFIG = signoff/hai_eco1.toml

.PHONY: eco1-src eco1-bench eco1-coverage eco1-mutants eco1-cross

# The patch must apply exactly, with no fuzz and no hunk already in place.
# The copy's design.json then names the copy's files, so that the frozen
# sources stay as they are.
eco1-src:
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -R $(ECO_SOURCES) $(ECO1_SOURCE)/
	patch -d $(ECO1_SOURCE) -p1 -F0 -N --batch --no-backup-if-mismatch -r - < eco/eco1.patch
	sed -i -E 's#"(rtl|tb|doc|model)/#"$(ECO1_SOURCE)/\1/#g' $(ECO1_SOURCE)/design.json

eco1-bench: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) $(SIGNOFF_ARGS) --only lock,design,bench --out build/signoff/eco1_bench

eco1-coverage: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) $(SIGNOFF_ARGS) --only coverage --out build/signoff/eco1_coverage

eco1-mutants: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) $(SIGNOFF_ARGS) --only mutants --out build/signoff/eco1_mutants

# The revision's bench on the frozen RTL must fail in the run that holds the
# ordering test.
eco1-cross: eco1-src
	mkdir -p build/eco1/cross
	sed -E 's#"$(ECO1_SOURCE)/rtl/#"rtl/#g' $(ECO1_SOURCE)/design.json > build/eco1/cross/design.json
	-$(SIGNOFF) run $(ECO1_CONFIG) $(SIGNOFF_ARGS) -D tree=cross --only design,bench --out build/signoff/eco1_cross
	jq -e '[.checks.bench.items[] | select(.name | test("ordering"))] | length == 1 and .[0].status == "fail"' \
		build/signoff/eco1_cross/report.json

# resynthesis
# The patched RTL is synthesized the way the flow synthesizes the frozen RTL,
# in a variant of its own (the sign-off's reference = "hai").
ECO_CORES = 4
ECO_SYNTH = $(ORFS) NUM_CORES=$(ECO_CORES)

eco1-synth: eco1-src
	$(ECO_SYNTH) FLOW_VARIANT=eco1-synth clean_synth
	$(ECO_SYNTH) FLOW_VARIANT=eco1-synth VERILOG_FILES="$$(echo $(CURDIR)/$(ECO1_SOURCE)/rtl/*.sv)" synth
	mkdir -p build/eco1/synth
	cp $(FLOW_WORK)/results/asap7/hai/eco1-synth/1_2_yosys.v build/eco1/synth/hai.v

# physical change on the routed base
# Each revision starts from the base revision's final database, after its
# repair stage, in a variant of its own. The located nets and their proof come
# first, then the edit, the route, and the final report, threshold-voltage
# step and stream of the flow. ECO_ROUTE = full routes the whole block with
# route_attempts, as for eco1's sign-off in r07; held routes the changed nets
# alone (held_route in flow/flow.mk), whose result failed the sign-off's
# routing check in r08 and is not the default.
ECO_ROUTE ?= full
ECO_ROUTE_MACRO = $(if $(filter held,$(ECO_ROUTE)),held_route,route_attempts)
ECO_BASE_VARIANT ?= repair
ECO_BASE = $(abspath $(FLOW_WORK)/results/asap7/hai/$(ECO_BASE_VARIANT))
ECO_LIBRARY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavor,LVT RVT SLVT, \
	$(wildcard $(ECO_LIBRARY)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))
ECO_MACRO_LIBERTY = $(ECO_LIBRARY)/fakeram7_64x256.lib $(ECO_LIBRARY)/fakeregfile_64x64.lib
ECO_OPENROAD = openroad -no_init -no_splash -exit -threads $(ECO_CORES)
ECO_RUN = $(ECO_SYNTH) ECO_BASE=$(ECO_BASE) ECO_LIBERTY="$(ECO_LIBERTY)" ECO_DONT_USE="$(FLOW_DONT_USE)" \
	REPAIR_BASE=$(ECO_BASE) REPAIR_ROUTE_ITERATIONS=12

ECO_RTL_FILES = $(shell jq -r '.files[]' design.json)
ECO_GOLD = ECO_LIBERTY="$(ECO_MACRO_LIBERTY) $(wildcard $(ECO_LIBRARY)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)" \
	yosys -q -c eco/gold.tcl
ECO_LOCATE = python3 eco/locate.py --liberty $(ECO_LIBERTY) $(ECO_MACRO_LIBERTY)
ECO_PROVE = ECO_LIBERTY="$(ECO_LIBERTY)" yosys -c eco/prove.tcl

.PHONY: eco-gold eco1 eco1-locate eco1-edit eco1-edit-run eco2-edit-run eco1-route eco2-route eco1-finish eco2-finish eco1-check eco1-reference eco2 eco2-locate eco2-edit eco2-check \
	eco2-scan eco2-masks eco2-reference

# The RTL's nets come from Yosys with every register as a latch, so that both
# sides of a proof meet at register outputs. The frozen RTL serves both
# revisions.
eco-gold:
	mkdir -p build/eco
	ECO_RTL="$(addprefix $(CURDIR)/,$(ECO_RTL_FILES))" ECO_BLIF=build/eco/gold.blif $(ECO_GOLD) -l build/eco/gold.log

ECO_NETLIST = build/eco/$(ECO_BASE_VARIANT).v

$(ECO_NETLIST): $(ECO_BASE)/6_final.odb
	mkdir -p build/eco
	DATABASE=$(ECO_BASE)/6_final.odb NETLIST=$@ $(ECO_OPENROAD) eco/netlist.tcl > build/eco/netlist.log

# A locator that finds nothing, or a proof that does not end without a
# counterexample, stops the target. Old results go first, so that none is
# proved again by mistake.
define eco_locate
	rm -f $(1).nets $(1).miter.v $(1).proof.log
	$(ECO_LOCATE) $(2) --out $(1) > $(1).log || { cat $(1).log; false; }
	cat $(1).log
endef

define eco_prove
	$(ECO_PROVE) -l $(1).proof.log > /dev/null
	grep -q "^PROVED" $(1).proof.log
endef

# strict ordering
# The term goes into the hazard's last OR, or, where synthesis left no net to
# OR it into, into the free-entry flag (eco/eco1_logic.tcl).
define eco1_locate
	rm -f $(1).nets $(1).miter.v $(1).proof.log
	$(ECO_LOCATE) --netlist $(2) --gold build/eco/gold.blif --or-into u_tracker.hazard --out $(1) > $(1).log || \
		$(ECO_LOCATE) --netlist $(2) --gold build/eco/gold.blif --signal u_tracker.free_any_q --out $(1) >> $(1).log || \
		{ cat $(1).log; false; }
	cat $(1).log
	ECO_MITER=$(1).miter.v $(call eco_prove,$(1))
endef

eco1-locate: eco-gold $(ECO_NETLIST)
	mkdir -p build/eco1/locate
	$(call eco1_locate,build/eco1/locate/hazard,$(ECO_NETLIST))

eco1-edit: eco1-edit-run
	$(MAKE) --no-print-directory eco1-route
	$(MAKE) --no-print-directory eco1-finish

eco1-edit-run:
	rm -rf build/eco1/edit && mkdir -p build/eco1/edit
	$(ECO_RUN) FLOW_VARIANT=eco1 ECO_LOCATED=$(CURDIR)/build/eco1/locate/hazard.nets ECO_WORK=$(CURDIR)/build/eco1/edit \
		RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=eco1_edit run

eco1-route:
	$(call $(ECO_ROUTE_MACRO),$(ECO_RUN) FLOW_VARIANT=eco1,$(FLOW_WORK)/results/asap7/hai/eco1,$(FLOW_WORK)/logs/asap7/hai/eco1,eco1_route)

eco1-finish:
	$(call report_with_vt,$(ECO_RUN) FLOW_VARIANT=eco1,$(FLOW_WORK)/results/asap7/hai/eco1)

ECO1_CHECK = --netlist build/eco1/check/eco1.v --gold build/eco1/check/gold.blif \
	--next 'u_tracker.g_entry*valid_q' --next u_tracker.free_any_q --next 'u_issue.*'

# The registers that the hazard reaches first are proved against the patched
# RTL on the revision's final database.
eco1-check: eco1-src
	mkdir -p build/eco1/check
	DATABASE=$(FLOW_WORK)/results/asap7/hai/eco1/6_final.odb NETLIST=build/eco1/check/eco1.v \
		$(ECO_OPENROAD) eco/netlist.tcl > build/eco1/check/netlist.log
	ECO_RTL="$(addprefix $(CURDIR)/$(ECO1_SOURCE)/,$(ECO_RTL_FILES))" ECO_BLIF=build/eco1/check/gold.blif \
		$(ECO_GOLD) -l build/eco1/check/gold.log
	$(call eco_locate,build/eco1/check/next,$(ECO1_CHECK))
	ECO_MITER=build/eco1/check/next.miter.v $(call eco_prove,build/eco1/check/next)

# The base revision's synthesized netlist with the same change, the
# structural reference for equivalence (see the revision's record).
ECO_SYNTHESIZED = $(FLOW_WORK)/results/asap7/hai/base/1_2_yosys.v
ECO_REFERENCE = $(abspath $(FLOW_WORK)/results/asap7/hai/base/1_synth.odb)

eco1-reference: eco-gold
	mkdir -p build/eco1/reference build/eco1/synth
	$(call eco1_locate,build/eco1/reference/hazard,$(ECO_SYNTHESIZED))
	$(ECO_RUN) FLOW_VARIANT=eco1-synth ECO_REFERENCE=$(ECO_REFERENCE) ECO_LOGIC=$(CURDIR)/eco/eco1_logic.tcl \
		ECO_LOCATED=$(CURDIR)/build/eco1/reference/hazard.nets ECO_WORK=$(CURDIR)/build/eco1/reference \
		ECO_REFERENCE_NETLIST=$(CURDIR)/build/eco1/synth/patched.v \
		RUN_SCRIPT=$(CURDIR)/eco/reference.tcl RUN_LOG_NAME_STEM=eco1_reference run

eco1: eco1-synth eco1-reference eco1-locate
	$(MAKE) eco1-edit
	$(MAKE) eco1-check

# poison reporting
ECO2_SIGNALS = rst u_cfg.cfg_wr_valid u_cfg.cfg_rd_valid $(foreach bit,0 1 2 3 4 5 6 7,u_cfg.cfg_addr[$(bit)]) \
	u_cfg.cfg_wdata[3] u_cfg.cfg_wdata[20] u_rsp.output_valid ioa_rsp_ready u_rsp.output_beat[526] \
	u_rsp.output_beat[543] $(foreach bit,3 20 21 22 23,u_cfg.cfg_rsp_data[$(bit)])

ECO2_LOCATE = $(addprefix --signal ,$(ECO2_SIGNALS)) --rewrite 'u_rsp.fetched_beat[543]'

eco2-locate: eco-gold $(ECO_NETLIST) eco2-src
	mkdir -p build/eco2/locate
	ECO_RTL="$(addprefix $(CURDIR)/$(ECO2_SRC)/,$(ECO_RTL_FILES))" ECO_BLIF=build/eco2/locate/gold.blif \
		$(ECO_GOLD) -l build/eco2/locate/gold.log
	$(call eco_locate,build/eco2/locate/status,--netlist $(ECO_NETLIST) --gold build/eco/gold.blif \
		--new-gold build/eco2/locate/gold.blif $(ECO2_LOCATE))
	ECO_MITER=build/eco2/locate/status.miter.v $(call eco_prove,build/eco2/locate/status)

eco2-edit: eco2-edit-run
	$(MAKE) --no-print-directory eco2-route
	$(MAKE) --no-print-directory eco2-finish

# Poison reporting is a metal-only change: its logic is mapped onto the spare
# kinds and made from the base's spare cells (eco/eco2_spares.tcl).
ECO_SPARE_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ECO_LIBRARY)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))

eco2-edit-run:
	rm -rf build/eco2/edit && mkdir -p build/eco2/edit
	$(ECO_RUN) FLOW_VARIANT=eco2 ECO_LOCATED=$(CURDIR)/build/eco2/locate/status.nets ECO_WORK=$(CURDIR)/build/eco2/edit \
		ECO_SPARES=1 ECO_LIBERTY="$(ECO_SPARE_LIBERTY)" \
		RUN_SCRIPT=$(CURDIR)/eco/eco2_spares.tcl RUN_LOG_NAME_STEM=eco2_edit run

eco2-route:
	$(call $(ECO_ROUTE_MACRO),$(ECO_RUN) FLOW_VARIANT=eco2,$(FLOW_WORK)/results/asap7/hai/eco2,$(FLOW_WORK)/logs/asap7/hai/eco2,eco2_route)

# no threshold-voltage swap in a metal-only change
eco2-finish:
	$(ECO_RUN) FLOW_VARIANT=eco2 do-6_report do-gds

ECO2_CHECK = --netlist build/eco2/check/eco2.v --gold build/eco2/check/gold.blif \
	--next 'u_cfg.poisoned_*' --next 'u_cfg.cfg_rsp_data[[]3]' --next 'u_cfg.cfg_rsp_data[[]2[0-3]]' \
	--next 'u_rsp.g_skid*slot_beat[[]543]' --next 'u_rsp.output_beat[[]543]'

# Every register whose next state the patch changes is proved against the
# patched RTL on the revision's final database.
eco2-check: eco2-src
	mkdir -p build/eco2/check
	DATABASE=$(ECO2_RESULTS)/6_final.odb NETLIST=build/eco2/check/eco2.v ECO_REGISTERS=$(ECO2_RESULTS)/6_0_spare_registers.txt \
		$(ECO_OPENROAD) eco/netlist.tcl > build/eco2/check/netlist.log
	ECO_RTL="$(addprefix $(CURDIR)/$(ECO2_SRC)/,$(ECO_RTL_FILES))" ECO_BLIF=build/eco2/check/gold.blif \
		$(ECO_GOLD) -l build/eco2/check/gold.log
	$(call eco_locate,build/eco2/check/next,$(ECO2_CHECK))
	ECO_MITER=build/eco2/check/next.miter.v $(call eco_prove,build/eco2/check/next)

# the mask layers that the change remade, against the base's GDS
eco2-masks:
	$(MAKE) --no-print-directory mask-layers MASK_START=$(REPAIR_RESULTS)/6_final.gds \
		MASK_REVISION=$(ECO2_RESULTS)/6_final.gds MASK_REPORT=build/masks/eco2.rpt

# scan shift through every chain, whose lengths the spare flops keep
eco2-scan:
	SCAN_OUT=build/eco2/scan scripts/scan_shift.sh $(ECO2_RESULTS)/6_final.odb $(BASE_REPORTS)/scan_chains.rpt

eco2-reference: eco-gold eco2-src
	mkdir -p build/eco2/reference build/eco2/synth
	ECO_RTL="$(addprefix $(CURDIR)/$(ECO2_SRC)/,$(ECO_RTL_FILES))" ECO_BLIF=build/eco2/reference/gold.blif \
		$(ECO_GOLD) -l build/eco2/reference/gold.log
	$(call eco_locate,build/eco2/reference/status,--netlist $(ECO_SYNTHESIZED) --gold build/eco/gold.blif \
		--new-gold build/eco2/reference/gold.blif $(ECO2_LOCATE))
	ECO_MITER=build/eco2/reference/status.miter.v $(call eco_prove,build/eco2/reference/status)
	$(ECO_RUN) FLOW_VARIANT=eco2-synth ECO_REFERENCE=$(ECO_REFERENCE) ECO_LOGIC=$(CURDIR)/eco/eco2_logic.tcl \
		ECO_LOCATED=$(CURDIR)/build/eco2/reference/status.nets ECO_WORK=$(CURDIR)/build/eco2/reference \
		ECO_REFERENCE_NETLIST=$(CURDIR)/build/eco2/synth/patched.v \
		RUN_SCRIPT=$(CURDIR)/eco/reference.tcl RUN_LOG_NAME_STEM=eco2_reference run

eco2: eco2-synth eco2-reference eco2-locate
	$(MAKE) eco2-edit
	$(MAKE) eco2-check
	$(MAKE) eco2-scan

# poison reporting (eco2)
# The revision's sources are the frozen ones with eco/eco2.patch applied to a
# copy, so rtl/ and tb/ keep building the base. A patch that no longer applies
# stops the target. signoff reads the paths of design.json from the project's
# root, so the copy's own design.json is pointed at the copied files.
ECO2_PATCH = eco/eco2.patch
ECO2_SRC = build/eco2/src
ECO2_SYNTH = build/eco2/synth
ECO2_CONES = build/eco2/cones
ECO2_CONFIG = signoff/hai_eco2.toml
ECO2_RESULTS = $(FLOW_WORK)/results/asap7/hai/eco2
ECO2_SIGNOFF_FLAGS ?=

.PHONY: eco2-src eco2-bench eco2-coverage eco2-mutants eco2-cross eco2-synth eco2-cones

eco2-src:
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb doc design.json $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 -F0 -N --batch --no-backup-if-mismatch < $(ECO2_PATCH)
	sed -i 's,"\(rtl\|tb\|doc\)/,"$(ECO2_SRC)/\1/,g' $(ECO2_SRC)/design.json

eco2-bench: eco2-src
	$(SIGNOFF) run $(ECO2_CONFIG) $(ECO2_SIGNOFF_FLAGS) --only lock,design,bench --out build/signoff/eco2_bench

eco2-coverage: eco2-src
	$(SIGNOFF) run $(ECO2_CONFIG) $(ECO2_SIGNOFF_FLAGS) --only coverage --out build/signoff/eco2_coverage

eco2-mutants: eco2-src
	$(SIGNOFF) run $(ECO2_CONFIG) $(ECO2_SIGNOFF_FLAGS) --only mutants --out build/signoff/eco2_mutants

# The revision's bench on the frozen RTL must fail in the run that holds the
# poison test.
eco2-cross: eco2-src
	mkdir -p build/eco2/cross
	sed 's,"$(ECO2_SRC)/rtl/,"rtl/,g' $(ECO2_SRC)/design.json > build/eco2/cross/design.json
	-$(SIGNOFF) run $(ECO2_CONFIG) $(ECO2_SIGNOFF_FLAGS) -D tree=cross --only design,bench --out build/signoff/eco2_cross
	jq -e '[.checks.bench.items[] | select(.name | test("poison"))] | length == 1 and .[0].status == "fail"' \
		build/signoff/eco2_cross/report.json

# resynthesis of the patched RTL, the reference for equivalence after the ECO
eco2-synth: eco2-src
	$(ECO_SYNTH) FLOW_VARIANT=eco2-synth clean_synth
	$(ECO_SYNTH) FLOW_VARIANT=eco2-synth VERILOG_FILES="$$(echo $(CURDIR)/$(ECO2_SRC)/rtl/*.sv)" synth
	mkdir -p $(ECO2_SYNTH)
	cp $(FLOW_WORK)/results/asap7/hai/eco2-synth/1_2_yosys.v $(ECO2_SYNTH)/hai.v

# registers whose fan-in the revision changes, from both synthesis runs' RTLIL
eco2-cones:
	mkdir -p $(ECO2_CONES)
	for variant in base eco2-synth; do \
		yosys -q -p "read_rtlil $(FLOW_WORK)/results/asap7/hai/$$variant/1_1_yosys_canonicalize.rtlil; \
			hierarchy -top hai; proc; flatten; opt_clean; memory -nomap; techmap; opt_clean; \
			write_json $(ECO2_CONES)/$$variant.json" || exit 1; \
	done
	eco/changed_cones.py $(ECO2_CONES)/base.json $(ECO2_CONES)/eco2-synth.json > $(ECO2_CONES)/changed.txt
	cat $(ECO2_CONES)/changed.txt

# spare cells on a copy of the routed base
# The islands of flow/scripts/spares.tcl are placed in the free sites of the
# repaired base's final database, their flops are hung on the nearest
# ungated clock leaf and follow that leaf's register in its scan chain, and
# the block is routed again from its kept wires. The sign-off's logic checks,
# LVS and the frozen check then read the result, and the chains are shifted.
SPARE_TRIAL_RESULTS = $(FLOW_WORK)/results/asap7/hai/spare_trial
SPARE_TRIAL_REPORTS = $(FLOW_WORK)/reports/asap7/hai/spare_trial
SPARE_TRIAL_RUN = $(ECO_RUN) FLOW_VARIANT=spare_trial SPARES_TCL=$(CURDIR)/flow/scripts/spares.tcl

.PHONY: spare-trial spare-trial-edit spare-trial-route spare-trial-finish spare-trial-signoff spare-trial-scan
spare-trial: spare-trial-edit
	$(MAKE) --no-print-directory spare-trial-route
	$(MAKE) --no-print-directory spare-trial-finish
	$(MAKE) --no-print-directory -k spare-trial-signoff spare-trial-scan

spare-trial-edit:
	$(SPARE_TRIAL_RUN) ECO_SCAN_TABLE=$(abspath $(BASE_REPORTS))/scan_chains.rpt \
		RUN_SCRIPT=$(CURDIR)/eco/spare_trial.tcl RUN_LOG_NAME_STEM=spare_trial_edit run

spare-trial-route:
	$(call route_attempts,$(SPARE_TRIAL_RUN),$(SPARE_TRIAL_RESULTS),$(FLOW_WORK)/logs/asap7/hai/spare_trial,spare_trial_route)

spare-trial-finish:
	$(SPARE_TRIAL_RUN) do-6_report do-gds

spare-trial-signoff:
	$(SIGNOFF) run signoff/hai_spare_trial.toml -j $(SIGNOFF_CORES) --only structure,equiv,rtl,gatesim,lvs,frozen \
		--out build/signoff/spare_trial

spare-trial-scan:
	SCAN_OUT=build/spare_trial/scan scripts/scan_shift.sh $(SPARE_TRIAL_RESULTS)/6_final.odb \
		$(SPARE_TRIAL_REPORTS)/scan_chains.rpt
