# DERIVATIVE WITH 128-WORD SRAMS (RELEASE 3.0)
# Release 2.1's function (release 1.0's RTL with the record-number patch and
# the SRAM clock-gate patch) with eight fakeram7_128x64 in place of the
# 256-word macros, laid out anew at 941 ps in an outline that release 1.0's
# 54% starting utilization gives. The derivative runs release 1.0's stage
# scripts with its own settings (SETTINGS, read last by the flow's settings)
# and constraints, in a build folder of its own.
COMPACT := ssba_compact
COMPACT_BUILD := build/$(COMPACT)
COMPACT_LOGS := $(COMPACT_BUILD)/logs
COMPACT_SRC := $(COMPACT_BUILD)/src
COMPACT_PATCHES := compact/sram128_rtl.patch
COMPACT_RTL := $(addprefix $(COMPACT_SRC)/,$(RTL))
COMPACT_MACRO := fakeram7_128x64
COMPACT_SDC := constraints/$(COMPACT).sdc
COMPACT_MODEL_SDC := constraints/ssba_model.sdc
COMPACT_SETTINGS := compact/settings.tcl
COMPACT_SS_LIBS := $(filter-out $(LIB_DIR)/fakeram_256x64.lib,$(SS_LIBS)) $(LIB_DIR)/$(COMPACT_MACRO).lib
COMPACT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(COMPACT_SDC) DESIGN=$(DESIGN) MODEL_SDC=$(COMPACT_MODEL_SDC) \
	SETTINGS=$(COMPACT_SETTINGS)
COMPACT_COMMON := flow/settings.tcl $(COMPACT_SETTINGS) $(COMPACT_SDC)

# Stage scripts: release 1.0's throughout.
COMPACT_FLOORPLAN := flow/floorplan.tcl
COMPACT_SCAN_SWAP := flow/scan_swap.tcl
COMPACT_PDN := flow/pdn.tcl flow/pdn_grid.tcl
COMPACT_PLACE := flow/place.tcl flow/scan_stitch.tcl
COMPACT_CTS := flow/cts.tcl
COMPACT_ROUTE := flow/route_guides.tcl flow/route_repair.tcl flow/route_wires.tcl flow/route_timing.tcl flow/route_global.tcl
COMPACT_LEAKAGE := flow/leakage_eco.tcl

.PHONY: compact-source compact-synth compact-floorplan compact-pdn compact-place compact-cts compact-route \
	compact-leakage compact-final

compact-source: $(COMPACT_SRC)/ready
compact-synth: $(COMPACT_BUILD)/1_synth.v
compact-floorplan: $(COMPACT_BUILD)/2_floorplan.odb
compact-pdn: $(COMPACT_BUILD)/3_pdn.odb
compact-place: $(COMPACT_BUILD)/4_place.odb
compact-cts: $(COMPACT_BUILD)/5_1_cts.odb
compact-route: $(COMPACT_BUILD)/5_route.odb
compact-leakage: $(COMPACT_BUILD)/5_3_leakage.odb
compact-final: $(addprefix $(COMPACT_BUILD)/final/$(DESIGN).,def gds v spef png)

# TRIPLY PATCHED COPY
# The grade's doubly patched copy, then the 128-word macro on top.
$(COMPACT_BUILD)/src.stamp: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) $(FAST_PATCHES) $(COMPACT_PATCHES),$(COMPACT_PATCHES))

$(COMPACT_SRC)/ready: $(COMPACT_BUILD)/src.stamp $(FAST_SRC)/ready
	@rm -rf $(COMPACT_SRC)
	@mkdir -p $(COMPACT_SRC)
	@cp -a $(FAST_SRC)/. $(COMPACT_SRC)/
	@rm -f $(COMPACT_SRC)/ready
	@for patch in $(COMPACT_PATCHES); do echo "compact: applying $$patch"; patch -s -p1 -d $(COMPACT_SRC) < $$patch; done
	@touch $@

$(COMPACT_RTL): $(COMPACT_SRC)/ready

# $(call run_compact,SCRIPT,IN,OUT,LOG)
define run_compact
	@mkdir -p $(COMPACT_LOGS)
	@echo "layout ($(COMPACT)): $(1), log in $(4)"
	@IN=$(2) OUT=$(3) $(COMPACT_ENV) $(call layout,$(1)) > $(4) 2>&1 || { tail -n 40 $(4); exit 1; }
endef

# SYNTHESIS AT 941 PS
$(COMPACT_BUILD)/1_synth.stamp: $(COMPACT_SRC)/ready FORCE
	$(call stamp,$(COMPACT_RTL) $(COMPACT_SDC) tools/synth.tcl,$(DESIGN) $(COMPACT_SS_LIBS))

$(COMPACT_BUILD)/1_synth.v: RTL := $(COMPACT_RTL)
$(COMPACT_BUILD)/1_synth.v: SDC := $(COMPACT_SDC)
$(COMPACT_BUILD)/1_synth.v: SS_LIBS := $(COMPACT_SS_LIBS)
$(COMPACT_BUILD)/1_synth.v: $(COMPACT_BUILD)/1_synth.stamp
	@mkdir -p $(COMPACT_BUILD)/synth $(COMPACT_LOGS)
	@rm -rf $(COMPACT_BUILD)/synth/stages
	@echo "synthesis: $(COMPACT), log in $(COMPACT_LOGS)/1_synth.log"
	@SYNTH_MACRO=$(COMPACT_MACRO) $(call synthesize,$(COMPACT_BUILD)/synth) 2>&1 | tee $(COMPACT_LOGS)/1_synth.log > /dev/null
	@cp $(COMPACT_BUILD)/synth/$(DESIGN).v $@

$(COMPACT_BUILD)/synth/$(DESIGN).v: $(COMPACT_BUILD)/1_synth.v

# FLOORPLAN SIZED FROM THE DERIVATIVE'S NETLIST, THEN THE SCAN SWAP
$(COMPACT_BUILD)/2_floorplan.stamp: $(COMPACT_BUILD)/1_synth.v FORCE
	$(call stamp,$< $(COMPACT_COMMON) $(COMPACT_FLOORPLAN) $(COMPACT_SCAN_SWAP),$(LAYOUT_SETTINGS))

$(COMPACT_BUILD)/2_floorplan.odb: $(COMPACT_BUILD)/2_floorplan.stamp
	$(call run_compact,$(COMPACT_FLOORPLAN),$(COMPACT_BUILD)/1_synth.v,$(COMPACT_BUILD)/2_1_floorplan.odb,$(COMPACT_LOGS)/2_1_floorplan.log)
	@grep '^floorplan: \(cells\|core\|die\)' $(COMPACT_LOGS)/2_1_floorplan.log
	$(call run_compact,$(COMPACT_SCAN_SWAP),$(COMPACT_BUILD)/2_1_floorplan.odb,$@,$(COMPACT_LOGS)/2_2_scan_swap.log)

$(COMPACT_BUILD)/3_pdn.stamp: $(COMPACT_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(COMPACT_COMMON) $(COMPACT_PDN),$(LAYOUT_SETTINGS))

$(COMPACT_BUILD)/3_pdn.odb: $(COMPACT_BUILD)/3_pdn.stamp
	$(call run_compact,$(firstword $(COMPACT_PDN)),$(COMPACT_BUILD)/2_floorplan.odb,$@,$(COMPACT_LOGS)/3_pdn.log)

# PLACEMENT, SCAN STITCH BY LOCATION
$(COMPACT_BUILD)/4_place.stamp: $(COMPACT_BUILD)/3_pdn.odb FORCE
	$(call stamp,$< $(COMPACT_COMMON) $(COMPACT_PLACE),$(LAYOUT_SETTINGS))

$(COMPACT_BUILD)/4_place.odb: $(COMPACT_BUILD)/4_place.stamp
	$(call run_compact,$(firstword $(COMPACT_PLACE)),$(COMPACT_BUILD)/3_pdn.odb,$@,$(COMPACT_LOGS)/4_place.log)
	@grep -E '^place: |^worst slack|^tns' $(COMPACT_LOGS)/4_place.log || true

$(COMPACT_BUILD)/4_place.def: $(COMPACT_BUILD)/4_place.odb

# CLOCK TREE, SRAM GATES BESIDE THEIR BUFFERS, REPAIR AT BOTH CORNERS
$(COMPACT_BUILD)/5_1_cts.stamp: $(COMPACT_BUILD)/4_place.odb FORCE
	$(call stamp,$< $(COMPACT_COMMON) $(COMPACT_CTS),$(LAYOUT_SETTINGS))

$(COMPACT_BUILD)/5_1_cts.odb: $(COMPACT_BUILD)/5_1_cts.stamp
	$(call run_compact,$(firstword $(COMPACT_CTS)),$(COMPACT_BUILD)/4_place.odb,$@,$(COMPACT_LOGS)/5_1_cts.log)

# GLOBAL ROUTE, REPAIR, FILL AND DETAILED ROUTE
$(COMPACT_BUILD)/5_route.stamp: $(COMPACT_BUILD)/5_1_cts.odb FORCE
	$(call stamp,$< $(COMPACT_COMMON) $(COMPACT_ROUTE),$(LAYOUT_SETTINGS))

$(COMPACT_BUILD)/5_route.odb: COMPACT_ENV += GUIDES=$(COMPACT_BUILD)/5_2_0.guide
$(COMPACT_BUILD)/5_route.odb: $(COMPACT_BUILD)/5_route.stamp
	$(call run_compact,$(word 1,$(COMPACT_ROUTE)),$(COMPACT_BUILD)/5_1_cts.odb,$(COMPACT_BUILD)/5_2_0.guide,$(COMPACT_LOGS)/5_2_0_guides.log)
	$(call run_compact,$(word 2,$(COMPACT_ROUTE)),$(COMPACT_BUILD)/5_1_cts.odb,$(COMPACT_BUILD)/5_2_1_repair.odb,$(COMPACT_LOGS)/5_2_1_repair.log)
	$(call run_compact,$(word 3,$(COMPACT_ROUTE)),$(COMPACT_BUILD)/5_2_1_repair.odb,$@,$(COMPACT_LOGS)/5_2_2_wires.log)
	$(call run_compact,$(word 4,$(COMPACT_ROUTE)),$@,$@,$(COMPACT_LOGS)/5_2_3_timing.log)

# LEAKAGE RECOVERY TOWARD RVT
$(COMPACT_BUILD)/5_3_leakage.stamp: $(COMPACT_BUILD)/5_route.odb FORCE
	$(call stamp,$< $(COMPACT_BUILD)/5_route.spef $(COMPACT_COMMON) $(COMPACT_LEAKAGE),$(LAYOUT_SETTINGS))

$(COMPACT_BUILD)/5_3_leakage.odb: $(COMPACT_BUILD)/5_3_leakage.stamp
	$(call run_compact,$(firstword $(COMPACT_LEAKAGE)),$(COMPACT_BUILD)/5_route.odb,$@,$(COMPACT_LOGS)/5_3_leakage.log)

$(COMPACT_BUILD)/5_3_leakage.def $(COMPACT_BUILD)/5_3_leakage.v $(COMPACT_BUILD)/5_3_leakage.spef: $(COMPACT_BUILD)/5_3_leakage.odb

# FINAL VIEWS
$(COMPACT_BUILD)/final/$(DESIGN).def $(COMPACT_BUILD)/final/$(DESIGN).v $(COMPACT_BUILD)/final/$(DESIGN).spef: $(COMPACT_BUILD)/final/$(DESIGN).%: $(COMPACT_BUILD)/5_3_leakage.odb
	@mkdir -p $(@D)
	@cp $(COMPACT_BUILD)/5_3_leakage.$* $@

$(COMPACT_BUILD)/final/$(DESIGN).gds: $(COMPACT_BUILD)/final/$(DESIGN).def flow/gds.py
	@mkdir -p $(COMPACT_LOGS)
	@echo "gds: $@, log in $(COMPACT_LOGS)/6_gds.log"
	@klayout -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$< -rd top=$(DESIGN) -rd gds=$@ \
		-rd macro=$(COMPACT_MACRO) > $(COMPACT_LOGS)/6_gds.log 2>&1 || { tail -n 40 $(COMPACT_LOGS)/6_gds.log; exit 1; }

$(COMPACT_BUILD)/final/$(DESIGN).png: $(COMPACT_BUILD)/final/$(DESIGN).def flow/picture.tcl
	@mkdir -p $(COMPACT_LOGS)
	@echo "picture: $@, log in $(COMPACT_LOGS)/6_picture.log"
	@QT_QPA_PLATFORM=offscreen IN=$< OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(COMPACT_SETTINGS) \
		openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(COMPACT_LOGS)/6_picture.log 2>&1 || { tail -n 40 $(COMPACT_LOGS)/6_picture.log; exit 1; }

include compact/bench.mk
include compact/checks.mk

# TRIAL GLOBAL ROUTE ON THE PLACEMENT
# The channel width is judged here, before the tree: the route stage's
# global route on the placed database, with its congestion report, and a
# picture of the estimated congestion drawn by the open tool.
.PHONY: compact-trial

$(COMPACT_BUILD)/trial/place.guide: $(COMPACT_BUILD)/4_place.odb flow/route_guides.tcl flow/route_global.tcl
	$(call run_compact,flow/route_guides.tcl,$<,$@,$(COMPACT_LOGS)/trial_route.log)
	@grep -E 'GRT-9011|^Total ' $(COMPACT_LOGS)/trial_route.log

$(COMPACT_BUILD)/trial/congestion.png: $(COMPACT_BUILD)/4_place.def compact/congestion.tcl
	@mkdir -p $(@D) $(COMPACT_LOGS)
	@echo "picture: $@, log in $(COMPACT_LOGS)/trial_picture.log"
	@QT_QPA_PLATFORM=offscreen IN=$< OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(COMPACT_SETTINGS) \
		openroad -threads $(THREADS) -no_init -no_splash -exit compact/congestion.tcl \
		> $(COMPACT_LOGS)/trial_picture.log 2>&1 || { tail -n 40 $(COMPACT_LOGS)/trial_picture.log; exit 1; }

compact-trial: $(COMPACT_BUILD)/trial/place.guide $(COMPACT_BUILD)/trial/congestion.png
