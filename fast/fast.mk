# 1.2 GHZ SPEED GRADE (RELEASE 2.0)
# Release 1.1's design (the RTL with the record-number patch, in the ECO's
# patched copy) laid out again at 833 ps in release 1.0's outline, in a build
# folder of its own. Release 1.0's scripts and constraints stay as they are:
# the grade runs them where they serve unchanged and its own scripts in
# fast/ where it differs.
FAST := ssba_fast
FAST_BUILD := build/$(FAST)
FAST_LOGS := $(FAST_BUILD)/logs
FAST_RTL := $(ECO_RTL)
FAST_SDC := constraints/$(FAST).sdc
FAST_MODEL_SDC := constraints/$(FAST)_model.sdc
FAST_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(FAST_SDC) DESIGN=$(DESIGN) MODEL_SDC=$(FAST_MODEL_SDC)
FAST_COMMON := flow/settings.tcl fast/settings.tcl $(FAST_SDC)

# Stage scripts: the grade's own where it has one.
FAST_FLOORPLAN := fast/floorplan.tcl
FAST_SCAN_SWAP := flow/scan_swap.tcl
FAST_PDN := flow/pdn.tcl flow/pdn_grid.tcl
FAST_PLACE := flow/place.tcl flow/scan_stitch.tcl
FAST_CTS := flow/cts.tcl
FAST_ROUTE := flow/route_guides.tcl flow/route_repair.tcl flow/route_wires.tcl flow/route_timing.tcl flow/route_global.tcl
FAST_LEAKAGE := flow/leakage_eco.tcl

.PHONY: fast-synth fast-floorplan fast-pdn fast-place fast-cts fast-route fast-leakage fast-final

fast-synth: $(FAST_BUILD)/1_synth.v
fast-floorplan: $(FAST_BUILD)/2_floorplan.odb
fast-pdn: $(FAST_BUILD)/3_pdn.odb
fast-place: $(FAST_BUILD)/4_place.odb
fast-cts: $(FAST_BUILD)/5_1_cts.odb
fast-route: $(FAST_BUILD)/5_route.odb
fast-leakage: $(FAST_BUILD)/5_3_leakage.odb
fast-final: $(addprefix $(FAST_BUILD)/final/$(DESIGN).,def gds v spef png)

# $(call run_fast,SCRIPT,IN,OUT,LOG)
define run_fast
	@mkdir -p $(FAST_LOGS)
	@echo "layout ($(FAST)): $(1), log in $(4)"
	@IN=$(2) OUT=$(3) $(FAST_ENV) $(call layout,$(1)) > $(4) 2>&1 || { tail -n 40 $(4); exit 1; }
endef

# SYNTHESIS AT 833 PS
$(FAST_BUILD)/1_synth.stamp: $(ECO_SRC)/ready FORCE
	$(call stamp,$(FAST_RTL) $(FAST_SDC) tools/synth.tcl,$(SYNTH_SETTINGS))

$(FAST_BUILD)/1_synth.v: RTL := $(FAST_RTL)
$(FAST_BUILD)/1_synth.v: SDC := $(FAST_SDC)
$(FAST_BUILD)/1_synth.v: $(FAST_BUILD)/1_synth.stamp
	@mkdir -p $(FAST_BUILD)/synth $(FAST_LOGS)
	@rm -rf $(FAST_BUILD)/synth/stages
	@echo "synthesis: $(FAST), log in $(FAST_LOGS)/1_synth.log"
	@$(call synthesize,$(FAST_BUILD)/synth) 2>&1 | tee $(FAST_LOGS)/1_synth.log > /dev/null
	@cp $(FAST_BUILD)/synth/$(DESIGN).v $@

$(FAST_BUILD)/synth/$(DESIGN).v: $(FAST_BUILD)/1_synth.v

# FLOORPLAN IN RELEASE 1.0'S OUTLINE, THEN THE SCAN SWAP
$(FAST_BUILD)/2_floorplan.stamp: $(FAST_BUILD)/1_synth.v FORCE
	$(call stamp,$< $(FAST_COMMON) $(FAST_FLOORPLAN) $(FAST_SCAN_SWAP),$(LAYOUT_SETTINGS))

$(FAST_BUILD)/2_floorplan.odb: $(FAST_BUILD)/2_floorplan.stamp
	$(call run_fast,$(FAST_FLOORPLAN),$(FAST_BUILD)/1_synth.v,$(FAST_BUILD)/2_1_floorplan.odb,$(FAST_LOGS)/2_1_floorplan.log)
	@grep '^floorplan: \(core\|die\)' $(FAST_LOGS)/2_1_floorplan.log
	$(call run_fast,$(FAST_SCAN_SWAP),$(FAST_BUILD)/2_1_floorplan.odb,$@,$(FAST_LOGS)/2_2_scan_swap.log)

$(FAST_BUILD)/3_pdn.stamp: $(FAST_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(FAST_COMMON) $(FAST_PDN),$(LAYOUT_SETTINGS))

$(FAST_BUILD)/3_pdn.odb: $(FAST_BUILD)/3_pdn.stamp
	$(call run_fast,$(firstword $(FAST_PDN)),$(FAST_BUILD)/2_floorplan.odb,$@,$(FAST_LOGS)/3_pdn.log)

# PLACEMENT, SCAN STITCH BY LOCATION
$(FAST_BUILD)/4_place.stamp: $(FAST_BUILD)/3_pdn.odb FORCE
	$(call stamp,$< $(FAST_COMMON) $(FAST_PLACE),$(LAYOUT_SETTINGS))

$(FAST_BUILD)/4_place.odb: $(FAST_BUILD)/4_place.stamp
	$(call run_fast,$(firstword $(FAST_PLACE)),$(FAST_BUILD)/3_pdn.odb,$@,$(FAST_LOGS)/4_place.log)
	@grep -E '^place: |^worst slack|^tns' $(FAST_LOGS)/4_place.log || true

$(FAST_BUILD)/4_place.def: $(FAST_BUILD)/4_place.odb

# CLOCK TREE AND REPAIR AT BOTH CORNERS
$(FAST_BUILD)/5_1_cts.stamp: $(FAST_BUILD)/4_place.odb FORCE
	$(call stamp,$< $(FAST_COMMON) $(FAST_CTS),$(LAYOUT_SETTINGS))

$(FAST_BUILD)/5_1_cts.odb: $(FAST_BUILD)/5_1_cts.stamp
	$(call run_fast,$(firstword $(FAST_CTS)),$(FAST_BUILD)/4_place.odb,$@,$(FAST_LOGS)/5_1_cts.log)

# GLOBAL ROUTE, REPAIR, FILL AND DETAILED ROUTE
$(FAST_BUILD)/5_route.stamp: $(FAST_BUILD)/5_1_cts.odb FORCE
	$(call stamp,$< $(FAST_COMMON) $(FAST_ROUTE),$(LAYOUT_SETTINGS))

$(FAST_BUILD)/5_route.odb: FAST_ENV += GUIDES=$(FAST_BUILD)/5_2_0.guide
$(FAST_BUILD)/5_route.odb: $(FAST_BUILD)/5_route.stamp
	$(call run_fast,$(word 1,$(FAST_ROUTE)),$(FAST_BUILD)/5_1_cts.odb,$(FAST_BUILD)/5_2_0.guide,$(FAST_LOGS)/5_2_0_guides.log)
	$(call run_fast,$(word 2,$(FAST_ROUTE)),$(FAST_BUILD)/5_1_cts.odb,$(FAST_BUILD)/5_2_1_repair.odb,$(FAST_LOGS)/5_2_1_repair.log)
	$(call run_fast,$(word 3,$(FAST_ROUTE)),$(FAST_BUILD)/5_2_1_repair.odb,$@,$(FAST_LOGS)/5_2_2_wires.log)
	$(call run_fast,$(word 4,$(FAST_ROUTE)),$@,$@,$(FAST_LOGS)/5_2_3_timing.log)

# LEAKAGE RECOVERY TOWARD RVT, LAST
$(FAST_BUILD)/5_3_leakage.stamp: $(FAST_BUILD)/5_route.odb FORCE
	$(call stamp,$< $(FAST_BUILD)/5_route.spef $(FAST_COMMON) $(FAST_LEAKAGE),$(LAYOUT_SETTINGS))

$(FAST_BUILD)/5_3_leakage.odb: $(FAST_BUILD)/5_3_leakage.stamp
	$(call run_fast,$(firstword $(FAST_LEAKAGE)),$(FAST_BUILD)/5_route.odb,$@,$(FAST_LOGS)/5_3_leakage.log)

$(FAST_BUILD)/5_3_leakage.def $(FAST_BUILD)/5_3_leakage.v $(FAST_BUILD)/5_3_leakage.spef: $(FAST_BUILD)/5_3_leakage.odb

# FINAL VIEWS
$(FAST_BUILD)/final/$(DESIGN).def $(FAST_BUILD)/final/$(DESIGN).v $(FAST_BUILD)/final/$(DESIGN).spef: $(FAST_BUILD)/final/$(DESIGN).%: $(FAST_BUILD)/5_3_leakage.odb
	@mkdir -p $(@D)
	@cp $(FAST_BUILD)/5_3_leakage.$* $@

$(FAST_BUILD)/final/$(DESIGN).gds: $(FAST_BUILD)/final/$(DESIGN).def flow/gds.py
	@mkdir -p $(FAST_LOGS)
	@echo "gds: $@, log in $(FAST_LOGS)/6_gds.log"
	@klayout -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$< -rd top=$(DESIGN) -rd gds=$@ \
		> $(FAST_LOGS)/6_gds.log 2>&1 || { tail -n 40 $(FAST_LOGS)/6_gds.log; exit 1; }

$(FAST_BUILD)/final/$(DESIGN).png: $(FAST_BUILD)/final/$(DESIGN).def flow/picture.tcl
	@mkdir -p $(FAST_LOGS)
	@echo "picture: $@, log in $(FAST_LOGS)/6_picture.log"
	@QT_QPA_PLATFORM=offscreen IN=$< OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(FAST_LOGS)/6_picture.log 2>&1 || { tail -n 40 $(FAST_LOGS)/6_picture.log; exit 1; }
