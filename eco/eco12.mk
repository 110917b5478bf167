# poison reporting on strict ordering (eco12)
ECO12_SOURCE = build/eco12/src
ECO12_CROSS = build/eco12/cross
ECO12_CONFIG = signoff/hai_eco12.toml
ECO12_PATCHES = eco/eco1.patch eco/eco12.patch

.PHONY: eco12-src eco12-bench eco12-coverage eco12-mutants eco12-cross

# Both patches must apply exactly, eco1's first, so that eco12.patch only ever
# sees the strict-ordering sources.
define eco12_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -R $(ECO_SOURCES) $(1)/
	for patch in $(2); do \
		patch -d $(1) -p1 -F0 -N --batch --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
endef

eco12-src:
	$(call eco12_copy,$(ECO12_SOURCE),$(ECO12_PATCHES))
	sed -i -E 's#"(rtl|tb|doc|model)/#"$(ECO12_SOURCE)/\1/#g' $(ECO12_SOURCE)/design.json

eco12-bench: eco12-src
	$(SIGNOFF) run $(ECO12_CONFIG) $(SIGNOFF_ARGS) --only lock,design,bench --out build/signoff/eco12_bench

eco12-coverage: eco12-src
	$(SIGNOFF) run $(ECO12_CONFIG) $(SIGNOFF_ARGS) --only coverage --out build/signoff/eco12_coverage

eco12-mutants: eco12-src
	$(SIGNOFF) run $(ECO12_CONFIG) $(SIGNOFF_ARGS) --only mutants --out build/signoff/eco12_mutants

# The revision's bench on eco1's RTL must fail in the run that holds the
# poison test. eco1's sources are patched into a folder of their own, to
# leave build/eco1/src to its revision.
eco12-cross: eco12-src
	$(call eco12_copy,$(ECO12_CROSS),eco/eco1.patch)
	sed -E 's#"$(ECO12_SOURCE)/rtl/#"$(ECO12_CROSS)/rtl/#g' $(ECO12_SOURCE)/design.json > $(ECO12_CROSS)/design.json
	-$(SIGNOFF) run $(ECO12_CONFIG) $(SIGNOFF_ARGS) -D tree=cross --only design,bench --out build/signoff/eco12_cross
	jq -e '[.checks.bench.items[] | select(.name | test("poison"))] | length == 1 and .[0].status == "fail"' \
		build/signoff/eco12_cross/report.json

# resynthesis of the patched RTL, as for the other revisions
ECO12_RESULTS = $(FLOW_WORK)/results/asap7/hai/eco12
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/hai/eco1

.PHONY: eco12-synth eco12-reference eco12-locate eco12-edit-run eco12-route eco12-finish eco12-check eco12-scan eco12-masks eco12

eco12-synth: eco12-src
	$(ECO_SYNTH) FLOW_VARIANT=eco12-synth clean_synth
	$(ECO_SYNTH) FLOW_VARIANT=eco12-synth VERILOG_FILES="$$(echo $(CURDIR)/$(ECO12_SOURCE)/rtl/*.sv)" synth
	mkdir -p build/eco12/synth
	cp $(FLOW_WORK)/results/asap7/hai/eco12-synth/1_2_yosys.v build/eco12/synth/hai.v

# The base's synthesized netlist takes both changes, each at the nets that its
# own revision located there (make eco1-reference and eco2-reference, run
# before this one by their revisions).
eco12-reference:
	mkdir -p build/eco12/reference build/eco12/synth
	$(ECO_RUN) FLOW_VARIANT=eco12-synth ECO_REFERENCE=$(ECO_REFERENCE) \
		ECO_LOGIC="$(CURDIR)/eco/eco1_logic.tcl $(CURDIR)/eco/eco2_logic.tcl" \
		ECO_LOCATED="$(CURDIR)/build/eco1/reference/hazard.nets $(CURDIR)/build/eco2/reference/status.nets" \
		ECO_WORK=$(CURDIR)/build/eco12/reference ECO_REFERENCE_NETLIST=$(CURDIR)/build/eco12/synth/patched.v \
		RUN_SCRIPT=$(CURDIR)/eco/reference.tcl RUN_LOG_NAME_STEM=eco12_reference run

# The poison nets are located on eco1's final netlist, against eco1's RTL
# and the revision's.
eco12-locate: eco12-src eco1-src
	mkdir -p build/eco12/locate
	DATABASE=$(ECO1_RESULTS)/6_final.odb NETLIST=build/eco12/locate/eco1.v \
		$(ECO_OPENROAD) eco/netlist.tcl > build/eco12/locate/netlist.log
	ECO_RTL="$(addprefix $(CURDIR)/$(ECO1_SOURCE)/,$(ECO_RTL_FILES))" ECO_BLIF=build/eco12/locate/eco1.blif \
		$(ECO_GOLD) -l build/eco12/locate/eco1_gold.log
	ECO_RTL="$(addprefix $(CURDIR)/$(ECO12_SOURCE)/,$(ECO_RTL_FILES))" ECO_BLIF=build/eco12/locate/gold.blif \
		$(ECO_GOLD) -l build/eco12/locate/gold.log
	$(call eco_locate,build/eco12/locate/status,--netlist build/eco12/locate/eco1.v --gold build/eco12/locate/eco1.blif \
		--new-gold build/eco12/locate/gold.blif $(ECO2_LOCATE))
	ECO_MITER=build/eco12/locate/status.miter.v $(call eco_prove,build/eco12/locate/status)

ECO12_RUN = $(ECO_SYNTH) ECO_BASE=$(abspath $(ECO1_RESULTS)) ECO_LIBERTY="$(ECO_SPARE_LIBERTY)" \
	ECO_DONT_USE="$(FLOW_DONT_USE)" REPAIR_BASE=$(abspath $(ECO1_RESULTS)) REPAIR_ROUTE_ITERATIONS=12 FLOW_VARIANT=eco12

eco12-edit-run:
	rm -rf build/eco12/edit && mkdir -p build/eco12/edit
	$(ECO12_RUN) ECO_LOCATED=$(CURDIR)/build/eco12/locate/status.nets ECO_WORK=$(CURDIR)/build/eco12/edit ECO_SPARES=1 \
		RUN_SCRIPT=$(CURDIR)/eco/eco2_spares.tcl RUN_LOG_NAME_STEM=eco12_edit run

eco12-route:
	$(call $(ECO_ROUTE_MACRO),$(ECO12_RUN),$(ECO12_RESULTS),$(FLOW_WORK)/logs/asap7/hai/eco12,eco12_route)

eco12-finish:
	$(ECO12_RUN) do-6_report do-gds

eco12-check: eco12-src
	mkdir -p build/eco12/check
	DATABASE=$(ECO12_RESULTS)/6_final.odb NETLIST=build/eco12/check/eco12.v ECO_REGISTERS=$(ECO12_RESULTS)/6_0_spare_registers.txt \
		$(ECO_OPENROAD) eco/netlist.tcl > build/eco12/check/netlist.log
	ECO_RTL="$(addprefix $(CURDIR)/$(ECO12_SOURCE)/,$(ECO_RTL_FILES))" ECO_BLIF=build/eco12/check/gold.blif \
		$(ECO_GOLD) -l build/eco12/check/gold.log
	$(call eco_locate,build/eco12/check/next,$(subst eco2/check/eco2.v,eco12/check/eco12.v,$(subst eco2/check/gold,eco12/check/gold,$(ECO2_CHECK))))
	ECO_MITER=build/eco12/check/next.miter.v $(call eco_prove,build/eco12/check/next)

eco12-masks:
	$(MAKE) --no-print-directory mask-layers MASK_START=$(ECO1_RESULTS)/6_final.gds \
		MASK_REVISION=$(ECO12_RESULTS)/6_final.gds MASK_REPORT=build/masks/eco12.rpt

eco12-scan:
	SCAN_OUT=build/eco12/scan scripts/scan_shift.sh $(ECO12_RESULTS)/6_final.odb $(BASE_REPORTS)/scan_chains.rpt

eco12: eco12-synth eco12-reference eco12-locate
	$(MAKE) eco12-edit-run
	$(MAKE) eco12-route
	$(MAKE) eco12-finish
	$(MAKE) eco12-check
	$(MAKE) eco12-scan
	$(MAKE) eco12-masks
