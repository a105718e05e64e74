# Ordos-DPR implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
RTL_DIR ?= rtl

BUILD := build/ordos_dpr
ECO := $(BUILD)/eco
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/ordos_dpr/base

# The platform's DONT_USE_CELLS replaces a design's, so the list goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

OPENROAD := FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) THREADS=$(THREADS) \
	openroad -no_init -no_splash -exit -threads $(THREADS)
openroad_in = FLOW_HOME=$(FLOW_HOME) BUILD=$(1) THREADS=$(THREADS) openroad -no_init -no_splash -exit -threads $(THREADS)

RTL := $(wildcard $(RTL_DIR)/*.sv)
SDC := constraints/ordos_dpr.sdc constraints/ordos_dpr_shift.sdc
SETUP := flow/scripts/load.tcl

.PHONY: all synth floorplan pdn scan place cts route eco final check_floorplan check_floorplan_cases check_spares check_supply \
	ci ci_function ci_layout signoff own_checks picture handoff update_rtl update_synth update update_signoff \
	update_own_checks update_handoff clean FORCE

# content stamps
# A stage is redone when the content of its inputs changes, not their dates. Each stage depends on a
# stamp holding the hashes of its inputs, and the stamp is rewritten only when a hash changes.
STAMP = mkdir -p $(@D) && sha256sum $(filter-out FORCE,$^) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
STAMPS := $(BUILD)/stamps

all: place check_floorplan

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/2_scan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/final.odb

# synthesis
$(STAMPS)/synth: $(RTL) flow/config.mk FORCE
	@$(STAMP)

$(BUILD)/synth.v: $(STAMPS)/synth
	mkdir -p $(BUILD)
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/ordos_dpr/base/synth_stat.txt $(BUILD)/synth_stat.txt

# floorplan, power grid, scan and placement
$(STAMPS)/floorplan: $(BUILD)/synth.v flow/scripts/floorplan.tcl $(SETUP) $(SDC) FORCE
	@$(STAMP)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

$(STAMPS)/pdn: $(BUILD)/2_floorplan.odb flow/scripts/pdn.tcl $(SETUP) FORCE
	@$(STAMP)

$(BUILD)/2_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(BUILD)/2_pdn.log

$(STAMPS)/scan: $(BUILD)/2_pdn.odb flow/scripts/scan.tcl flow/scripts/scan_trace.tcl $(SETUP) FORCE
	@$(STAMP)

$(BUILD)/2_scan.odb: $(STAMPS)/scan
	$(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(BUILD)/2_scan.log

$(STAMPS)/place: $(BUILD)/2_scan.odb flow/scripts/place.tcl flow/scripts/spare_plan.tcl flow/scripts/spare_plan.py \
		$(SETUP) $(SDC) FORCE
	@$(STAMP)

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(BUILD)/3_place.log

# clock tree, routing, fill and GDS
$(STAMPS)/cts: $(BUILD)/3_place.odb flow/scripts/cts.tcl flow/scripts/scan_trace.tcl $(SETUP) $(SDC) FORCE
	@$(STAMP)

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(BUILD)/4_cts.log

$(STAMPS)/route: $(BUILD)/4_cts.odb flow/scripts/route.tcl $(SETUP) $(SDC) FORCE
	@$(STAMP)

$(BUILD)/5_route.odb: $(STAMPS)/route
	$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(BUILD)/5_route.log

# The ECO repairs what extraction of the routed wires shows, and routes the changed nets again.
$(STAMPS)/eco: $(BUILD)/5_route.odb flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_check.tcl \
		flow/scripts/drc_markers.tcl flow/scripts/extract.tcl $(SETUP) $(SDC) FORCE
	@$(STAMP)

$(BUILD)/5_eco.odb: $(STAMPS)/eco
	$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(BUILD)/5_eco.log

$(STAMPS)/final: $(BUILD)/5_eco.odb flow/scripts/final.tcl flow/scripts/stream.tcl flow/scripts/gds_fixed_time.py \
		$(SETUP) FORCE
	@$(STAMP)

$(BUILD)/final.odb: $(STAMPS)/final
	$(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(BUILD)/final.log

# README picture, macros, placement and pins of the final GDS, named by RUN
picture: $(BUILD)/final.odb
	klayout -zz -r scripts/layout_picture.py -rd gds=$(BUILD)/final.gds -rd odb=$(BUILD)/final.odb \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd run="$(RUN)" -rd png=doc/layout.png

# floorplan and scan targets on the placed design, and the check's own failing cases
check_floorplan: $(BUILD)/3_place.odb
	CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) flow/scripts/check_floorplan.tcl

check_floorplan_cases: $(BUILD)/3_place.odb
	tests/check_floorplan_cases.sh $(BUILD)/3_place.odb

# spare groups on the placed database
check_spares: $(BUILD)/3_place.odb
	DESIGN_FILE=$(BUILD)/3_place.odb $(OPENROAD) scripts/spare_check.tcl

check_supply: $(BUILD)/3_place.odb
	CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) flow/scripts/check_supply.tcl
	mkdir -p build/tests
	CASE_DB=$(BUILD)/3_place.odb CASE_OUT=build/tests/cut_supply.odb $(OPENROAD) tests/cases/supply/cut_supply.tcl
	! CHECK_DB=build/tests/cut_supply.odb $(OPENROAD) flow/scripts/check_supply.tcl

# CI: the model, the sign-off function checks on the RTL, the flow through placement, the placed
# database's constraints and taps, and the project's floorplan, supply and scan checks
SIGNOFF_OUT := build/signoff

# The function checks and the flow share no files, so they run side by side.
ci:
	python3 tests/test_model.py
	$(MAKE) -j 2 --output-sync=target ci_function ci_layout

# The released function is the base's with the update change. The base's own bench run stays, with
# its miss on the pending list.
ci_function: $(ECO)/design.json
	signoff run signoff/ordos_dpr_update.toml --only lock,design,bench,coverage,mutants \
		--out $(SIGNOFF_OUT)/ci_function -j 4
	signoff run signoff/ordos_dpr.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_base -j 4

ci_layout:
	$(MAKE) -j 1 place
	$(MAKE) -j 1 check_supply check_floorplan check_floorplan_cases check_spares
	signoff run signoff/ordos_dpr.toml --early $(BUILD)/3_place.odb
	tests/bad_inputs.sh slvt_share spare_check

# The whole sign-off from a clean checkout: every stage to GDS and the update change on it, the
# sign-off command on both, the project's own checks for the targets that the command does not
# measure, and the hand-off views of the changed layout. A failing check still lets the rest run,
# and the target fails at the end.
signoff: final
	status=0; \
	signoff run signoff/ordos_dpr.toml --out $(SIGNOFF_OUT)/ordos_dpr || status=1; \
	$(MAKE) own_checks || status=1; \
	$(MAKE) update_signoff || status=1; \
	exit $$status

own_checks: $(BUILD)/final.odb
	tb/xcheck/run.sh
	DESIGN_FILE=$(BUILD)/final.odb $(OPENROAD) scripts/slvt_share.tcl
	DESIGN_FILE=$(BUILD)/final.odb $(OPENROAD) scripts/idle_power.tcl
	$(OPENROAD) scripts/scan_shift/scan_shift.tcl
	CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) flow/scripts/check_floorplan.tcl
	CHECK_DB=$(BUILD)/4_cts.odb $(OPENROAD) flow/scripts/check_floorplan.tcl
	DESIGN_FILE=$(BUILD)/final.odb $(OPENROAD) scripts/spare_check.tcl
	DESIGN_FILE=$(BUILD)/final.odb $(OPENROAD) scripts/spare_sizing.tcl
	DESIGN_FILE=$(BUILD)/final.odb GDS_FILE=$(BUILD)/final.gds $(OPENROAD) scripts/gds_repeat.tcl
	tests/bad_inputs.sh gds_repeat

# hand-off views for integration
# The views are written afresh, and handoff/work keeps the power simulation between runs.
HANDOFF_VIEWS := ordos_dpr.gds ordos_dpr.lef ordos_dpr.v ordos_dpr_pg.v ordos_dpr_SS.spef ordos_dpr_TT.spef \
	ordos_dpr_FF.spef ordos_dpr_func.sdc ordos_dpr_shift.sdc ordos_dpr_SS.lib ordos_dpr_FF.lib \
	power/load_power.rpt power/load.vcd.gz power/idle_power.rpt power/idle.vcd.gz readback.log
HANDOFF_STEP = @echo "handoff: $(1) at $$(date +%T)"

# views of the database in folder $(1), with the functional and shift SDC $(2) and $(3)
define handoff_views
	test -s $(1)/final.odb
	test -s $(1)/final.gds
	mkdir -p $(1)/handoff/work
	find $(1)/handoff -mindepth 1 -maxdepth 1 ! -name work -exec rm -rf {} +
	$(call HANDOFF_STEP,stream)
	cp $(1)/final.gds $(1)/handoff/ordos_dpr.gds
	$(call HANDOFF_STEP,extraction)
	EXTRACT_DB=$(1)/final.odb EXTRACT_SPEF=$(1)/handoff/work/ordos_dpr.spef $(call openroad_in,$(1)) \
		flow/scripts/extract.tcl 2>&1 | tee $(1)/handoff/extract.log
	$(call HANDOFF_STEP,abstract netlists and parasitics)
	$(call openroad_in,$(1)) flow/scripts/handoff.tcl 2>&1 | tee $(1)/handoff/handoff.log
	$(call HANDOFF_STEP,functional SDC)
	MODE=func PROJECT_SDC=$(2) $(call openroad_in,$(1)) flow/scripts/handoff_sdc.tcl 2>&1 | tee $(1)/handoff/sdc_func.log
	$(call HANDOFF_STEP,shift SDC)
	MODE=shift PROJECT_SDC=$(3) $(call openroad_in,$(1)) flow/scripts/handoff_sdc.tcl 2>&1 | tee $(1)/handoff/sdc_shift.log
	$(call HANDOFF_STEP,SS model)
	CORNER=SS $(call openroad_in,$(1)) flow/scripts/handoff_model.tcl 2>&1 | tee $(1)/handoff/model_SS.log
	$(call HANDOFF_STEP,FF model)
	CORNER=FF $(call openroad_in,$(1)) flow/scripts/handoff_model.tcl 2>&1 | tee $(1)/handoff/model_FF.log
	$(call HANDOFF_STEP,power)
	$(call openroad_in,$(1)) scripts/handoff_power.tcl 2>&1 | tee $(1)/handoff/power.log
	$(call HANDOFF_STEP,readback)
	$(call openroad_in,$(1)) flow/scripts/handoff_readback.tcl 2>&1 | tee $(1)/handoff/readback.log
	$(call HANDOFF_STEP,manifest)
	cd $(1)/handoff && for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	cd $(1)/handoff && find . -path ./work -prune -o -type f ! -name MANIFEST.txt -printf '%P\n' | sort | \
		while read -r file; do printf '%s  %12d  %s\n' "$$(sha256sum "$$file" | cut -d' ' -f1)" \
		"$$(stat -c %s "$$file")" "$$file"; done > MANIFEST.txt
	cat $(1)/handoff/MANIFEST.txt
endef

handoff: final
	$(call handoff_views,$(BUILD),constraints/ordos_dpr.sdc,constraints/ordos_dpr_shift.sdc)

# update kept across a pixel reset (ECO)
# The release's RTL and stage scripts stay as they are, so the rules above rebuild the base. The
# change is a patch in eco/, applied to a copy of the RTL, synthesized for the equivalence check and
# mapped onto the base's spare cells by a script on its final database.
ECO_PATCH := eco/update_across_reset.patch
ECO_ORFS_WORK := $(abspath $(ECO)/orfs)
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_ORFS_WORK) \
	RTL_DIR=$(abspath $(ECO)/rtl) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

update_rtl: $(ECO)/design.json
update_synth: $(ECO)/synth.v
update: $(ECO)/final.odb

$(STAMPS)/update_rtl: $(RTL) $(ECO_PATCH) design.json FORCE
	@$(STAMP)

$(ECO)/design.json: $(STAMPS)/update_rtl
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)
	cp -r rtl $(ECO)/rtl
	patch -d $(ECO) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	sed 's#"rtl/#"$(ECO)/rtl/#' design.json > $@

$(STAMPS)/update_synth: $(STAMPS)/update_rtl flow/config.mk FORCE
	@$(STAMP)

$(ECO)/synth.v: $(STAMPS)/update_synth $(ECO)/design.json
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) $(ECO_ORFS_WORK)/results/asap7/ordos_dpr/base/1_2_yosys.v
	cp $(ECO_ORFS_WORK)/results/asap7/ordos_dpr/base/1_2_yosys.v $@

# both modes' constraints with the change's own, for the views and the own checks
$(ECO)/ordos_dpr.sdc: constraints/ordos_dpr.sdc eco/ordos_dpr_eco.sdc
	mkdir -p $(ECO)
	cat $^ > $@

$(ECO)/ordos_dpr_shift.sdc: constraints/ordos_dpr_shift.sdc eco/ordos_dpr_eco.sdc
	mkdir -p $(ECO)
	cat $^ > $@

$(STAMPS)/update: $(BUILD)/final.odb eco/update_across_reset.tcl eco/update_views.tcl eco/ordos_dpr_eco.sdc \
		flow/scripts/eco_route.tcl flow/scripts/eco_check.tcl flow/scripts/drc_markers.tcl \
		flow/scripts/extract.tcl flow/scripts/stream.tcl flow/scripts/gds_fixed_time.py \
		flow/scripts/spare_plan.tcl flow/scripts/scan_trace.tcl $(SETUP) $(SDC) FORCE
	@$(STAMP)

$(ECO)/final.odb: $(STAMPS)/update
	mkdir -p $(ECO)
	$(OPENROAD) eco/update_across_reset.tcl 2>&1 | tee $(ECO)/update.log

# sign-off of the changed layout, the own checks on it and its views
update_signoff: $(ECO)/final.odb $(ECO)/synth.v $(ECO)/design.json
	status=0; \
	signoff run signoff/ordos_dpr_update.toml --out $(SIGNOFF_OUT)/ordos_dpr_update || status=1; \
	$(MAKE) update_own_checks || status=1; \
	$(MAKE) update_handoff || status=1; \
	exit $$status

# The scan-shift and floorplan checks read the patched database with the patch's chain report and
# its list of used spares, which they take as logic that must be on a chain.
update_own_checks: $(ECO)/final.odb $(ECO)/design.json $(ECO)/ordos_dpr.sdc
	rm -rf $(ECO)/xcheck/tb
	mkdir -p $(ECO)/xcheck/tb
	cp -r tb/xcheck $(ECO)/xcheck/tb/xcheck
	sed 's#"$(ECO)/#"$(abspath $(ECO))/#' $(ECO)/design.json > $(ECO)/xcheck/design.json
	sh $(ECO)/xcheck/tb/xcheck/run.sh
	DESIGN_FILE=$(ECO)/final.odb $(OPENROAD) scripts/slvt_share.tcl
	DESIGN_FILE=$(ECO)/final.odb WORK_DIR=$(ECO)/idle_power SDC_FILE=$(ECO)/ordos_dpr.sdc $(OPENROAD) \
		scripts/idle_power.tcl
	DESIGN_FILE=$(ECO)/final.odb WORK_DIR=$(ECO)/scan_shift USED_SPARES=$(ECO)/cells.txt \
		SCAN_REPORT=$(ECO)/scan_chains.rpt $(OPENROAD) scripts/scan_shift/scan_shift.tcl
	CHECK_DB=$(ECO)/final.odb USED_SPARES=$(ECO)/cells.txt $(OPENROAD) flow/scripts/check_floorplan.tcl
	$(OPENROAD) eco/scan_hops.tcl 2>&1 | tee $(ECO)/scan_hops.rpt
	DESIGN_FILE=$(ECO)/final.odb USED_SPARES=$(ECO)/cells.txt $(OPENROAD) scripts/spare_check.tcl
	DESIGN_FILE=$(ECO)/final.odb $(OPENROAD) scripts/spare_sizing.tcl
	DESIGN_FILE=$(ECO)/final.odb GDS_FILE=$(ECO)/final.gds $(OPENROAD) scripts/gds_repeat.tcl
	tests/bad_inputs.sh used_spares

update_handoff: $(ECO)/final.odb $(ECO)/ordos_dpr.sdc $(ECO)/ordos_dpr_shift.sdc
	$(call handoff_views,$(ECO),$(ECO)/ordos_dpr.sdc,$(ECO)/ordos_dpr_shift.sdc)

clean:
	rm -rf $(BUILD)
