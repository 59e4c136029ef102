# 1.2 GHZ SPEED GRADE (RELEASES 2.0 AND 2.1)
# Release 1.1's design laid out again at 833 ps in release 1.0's outline, in
# a build folder of its own. From release 2.1 the RTL is the ECO's patched
# copy with the SRAM clock gates patched in as well. The grade runs release
# 1.0's scripts and constraints where they serve and its own in fast/ where
# it differs. Release 2.1 changed the tree stage's SRAM buffer input and the
# placement density report, both of which leave release-1's layout as it was.
FAST := ssba_fast
FAST_BUILD := build/$(FAST)
FAST_LOGS := $(FAST_BUILD)/logs
FAST_SRC := $(FAST_BUILD)/src
FAST_PATCHES := eco/sram_clock_gate_rtl.patch
FAST_RTL := $(addprefix $(FAST_SRC)/,$(RTL))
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

# DOUBLY PATCHED COPY (RELEASE 2.1)
# The ECO's copy with its cases, then the SRAM clock gates on top.
.PHONY: fast-source
fast-source: $(FAST_SRC)/ready

$(FAST_BUILD)/src.stamp: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) $(FAST_PATCHES),$(FAST_PATCHES))

$(FAST_SRC)/ready: $(FAST_BUILD)/src.stamp $(ECO_SRC)/ready
	@rm -rf $(FAST_SRC)
	@mkdir -p $(FAST_SRC)
	@cp -a $(ECO_SRC)/. $(FAST_SRC)/
	@rm -f $(FAST_SRC)/ready
	@for patch in $(FAST_PATCHES); do echo "fast: applying $$patch"; patch -s -p1 -d $(FAST_SRC) < $$patch; done
	@touch $@

$(FAST_RTL): $(FAST_SRC)/ready

# $(call run_fast,SCRIPT,IN,OUT,LOG)
define run_fast
	@mkdir -p $(FAST_LOGS)
	@echo "layout ($(FAST)): $(1), log in $(4)"
	@IN=$(2) OUT=$(3) $(FAST_ENV) $(call layout,$(1)) > $(4) 2>&1 || { tail -n 40 $(4); exit 1; }
endef

# SYNTHESIS AT 833 PS
$(FAST_BUILD)/1_synth.stamp: $(FAST_SRC)/ready FORCE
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

# WORST PATHS BY CLASS
# Port groups and register endpoints by unit at SS, on a stage's database:
# ideal clocks at placement, the tree from then on, and the extracted
# parasitics once routed.
# $(call timing_classes,DATABASE,OUT,SETTINGS)
timing_classes = IN=$(1) OUT=$(2) $(3) $(FAST_ENV) $(call layout,fast/timing_classes.tcl) > $(2:.tsv=.log) 2>&1 \
	|| { tail -n 20 $(2:.tsv=.log); exit 1; }

$(FAST_BUILD)/reports/classes_place.tsv: $(FAST_BUILD)/4_place.odb fast/timing_classes.tcl
	@mkdir -p $(@D)
	@$(call timing_classes,$<,$@,)
	@grep '^classes: ' $(@:.tsv=.log)

$(FAST_BUILD)/reports/classes_cts.tsv: $(FAST_BUILD)/5_1_cts.odb fast/timing_classes.tcl
	@mkdir -p $(@D)
	@$(call timing_classes,$<,$@,PROPAGATED=1)
	@grep '^classes: ' $(@:.tsv=.log)

$(FAST_BUILD)/reports/classes_final.tsv: $(FAST_BUILD)/5_3_leakage.odb fast/timing_classes.tcl
	@mkdir -p $(@D)
	@$(call timing_classes,$<,$@,PROPAGATED=1 SPEF=$(FAST_BUILD)/5_3_leakage.spef)
	@grep '^classes: ' $(@:.tsv=.log)

.PHONY: fast-classes
fast-classes: $(addprefix $(FAST_BUILD)/reports/classes_,place.tsv cts.tsv final.tsv)

# OWN CHECKS OF THE GRADE
# Release 1.0's checks on the grade's netlist and layout, with the patched
# RTL for the reset simulation and the grade's constraints for the insertion
# delay, and the grade's floorplan check against release-1's outline.
FAST_NETLIST := $(FAST_BUILD)/final/$(DESIGN).v
FAST_DEF := $(FAST_BUILD)/final/$(DESIGN).def
FAST_REFERENCE_DEF := $(BUILD)/final/$(DESIGN).def
# The floorplan fixes the die, core, SRAM row and pins, so release-1's
# placed layout, which CI builds, serves as the reference for a placed check.
FAST_PLACED_REFERENCE_DEF := $(BUILD)/4_place.def
FAST_CHECK_VARS = LOGS=$(FAST_LOGS) SIMULATION=$(FAST_BUILD)/simulation RESET_RTL="$(FAST_RTL)" SDC=$(FAST_SDC) \
	SCAN_NETLIST=$(FAST_NETLIST) RESET_NETLIST=$(FAST_NETLIST) VT_INPUT=$(FAST_DEF) INSERTION_INPUT=$(FAST_BUILD)/5_3_leakage.odb

.PHONY: fast-own-checks fast-floorplan-check fast-placed-floorplan-check fast-report

fast-own-checks: $(FAST_NETLIST) $(FAST_DEF) $(FAST_BUILD)/5_3_leakage.odb $(FAST_SRC)/ready
	$(MAKE) --no-print-directory scan-sim scan-sim-selftest reset-sim reset-sim-netlist reset-sim-selftest \
		vt-mix vt-mix-selftest insertion insertion-selftest $(FAST_CHECK_VARS)
	$(MAKE) --no-print-directory fast-floorplan-check fast-sram-clock-check
	python3 scripts/clock_layers.py $(FAST_DEF)

# Each SRAM clock pin behind its own bank's gate, on the final layout.
.PHONY: fast-sram-clock-check
fast-sram-clock-check: $(FAST_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 fast/check_sram_clock.py --def $< --selftest

# $(call fast_floorplan_check,DEF,REFERENCE_DEF)
fast_floorplan_check = python3 fast/check_floorplan.py --def $(1) --netlist $(FAST_BUILD)/1_synth.v --reference $(2)

# The window density is judged on the placed layout, after scan and repair,
# and reported on the final one.
fast-floorplan-check: $(FAST_DEF) $(FAST_BUILD)/1_synth.v $(FAST_REFERENCE_DEF) fast-placed-floorplan-check
	$(call fast_floorplan_check,$(FAST_DEF),$(FAST_REFERENCE_DEF)) --density-reported
	$(call fast_floorplan_check,$(FAST_DEF),$(FAST_REFERENCE_DEF)) --density-reported --selftest

fast-placed-floorplan-check: $(FAST_BUILD)/4_place.def $(FAST_BUILD)/1_synth.v $(FAST_PLACED_REFERENCE_DEF)
	$(call fast_floorplan_check,$(FAST_BUILD)/4_place.def,$(FAST_PLACED_REFERENCE_DEF))
	$(call fast_floorplan_check,$(FAST_BUILD)/4_place.def,$(FAST_PLACED_REFERENCE_DEF)) --selftest

fast-report: fast-classes $(FAST_BUILD)/5_3_leakage.odb
	@echo "fast-report: cells after synthesis"; grep -E '^(cells|area|registers)' $(FAST_BUILD)/synth/results.txt
	@echo "fast-report: leakage recovery"; cat $(FAST_BUILD)/reports/leakage_eco.rpt

# EQUIVALENCE OF THE GRADE
# The grade's final netlist, or the one that FAST_EQUIVALENCE_NETLIST names,
# against the patched RTL. As for the ECO, the target has no file
# prerequisites, so that the patched RTL reaches no stamp of release-1.
.PHONY: fast-equiv

FAST_EQUIVALENCE_NETLIST ?= $(FAST_NETLIST)
FAST_EQUIVALENCE ?= $(FAST_BUILD)/equivalence

fast-equiv: RTL := $(FAST_RTL)
fast-equiv:
	@test -s $(FAST_EQUIVALENCE_NETLIST) || { echo "fast-equiv: $(FAST_EQUIVALENCE_NETLIST) is missing"; exit 1; }
	$(call equivalence_check,$(FAST_EQUIVALENCE_NETLIST),$(FAST_EQUIVALENCE),$(FAST_BUILD)/synth/stages,$(FAST_LOGS)/$(notdir $(FAST_EQUIVALENCE)).log)

# HAND-OFF VIEWS OF THE GRADE
# The release's view rules, pointed at the grade's layout, folders and
# constraints (the clock of the models and the chip's budgets at 833 ps).
FAST_VIEW_VARS = VIEW_ODB=$(FAST_BUILD)/5_3_leakage.odb VIEWS=$(FAST_BUILD)/final HANDOFF=$(FAST_BUILD)/handoff \
	BROKEN=$(FAST_BUILD)/handoff_broken ACCURACY=$(FAST_BUILD)/accuracy LOGS=$(FAST_LOGS) \
	SDC=$(FAST_SDC) MODEL_SDC=$(FAST_MODEL_SDC) CHIP_SDC=constraints/$(FAST)_chip.sdc MODEL_PERIOD=833 \
	ECO_VIEWS=1 FAST_VIEWS=1

.PHONY: fast-handoff fast-handoff-selftest fast-model-accuracy

fast-handoff fast-handoff-selftest fast-model-accuracy: fast-%: $(FAST_BUILD)/5_3_leakage.odb fast-final
	$(MAKE) --no-print-directory $* $(FAST_VIEW_VARS)

# Only the top-level make adds the grade's views, not the ECO's sub-make.
ifeq ($(ECO_VIEWS)$(FAST_VIEWS),)
handoff: fast-handoff
handoff-selftest: fast-handoff-selftest
model-accuracy: fast-model-accuracy
endif

# SIGN-OFF OF THE GRADE
# The frozen table compares with release-1's final layout, which is built
# first.
.PHONY: fast-signoff

fast-signoff: $(FAST_BUILD)/synth/$(DESIGN).v $(FAST_DEF) $(FAST_BUILD)/final/$(DESIGN).gds $(FAST_NETLIST) \
		$(FAST_REFERENCE_DEF) $(FAST_SRC)/ready
	@signoff run signoff/$(FAST).toml $(SIGNOFF_ARGS) && status=0 || status=$$?; \
	$(MAKE) --no-print-directory fast-own-checks fast-report || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION OF THE GRADE
# The sign-off groups lock, design and bench on the doubly patched copy, the
# grade's flow through placement with release 1.0's placed-design checks,
# the equivalence of its placed netlist, the early sign-off on the placed
# DEF, and its floorplan check there.
.PHONY: fast-bench-signoff fast-ci-flow fast-placed-equiv fast-early

FAST_CI_LOGS = $(FAST_LOGS)/1_synth.log $(FAST_LOGS)/2_1_floorplan.log $(FAST_LOGS)/2_2_scan_swap.log \
	$(FAST_LOGS)/3_pdn.log $(FAST_LOGS)/4_place.log $(FAST_LOGS)/4_check.log

fast-bench-signoff: $(FAST_SRC)/ready
	signoff run signoff/$(FAST).toml -j 2 --only lock,design,bench

$(FAST_BUILD)/4_place.v: $(FAST_BUILD)/4_place.odb tools/ci_check.tcl
	@echo "check ($(FAST)): placed design, log in $(FAST_LOGS)/4_check.log"
	@IN=$< OUT=$@ $(FAST_ENV) $(call layout_checked,tools/ci_check.tcl,$(FAST_LOGS)/4_check.json) \
		> $(FAST_LOGS)/4_check.log 2>&1 && status=0 || status=$$?; echo $$status > $(FAST_BUILD)/4_check.status
	@test -s $@ || { tail -n 40 $(FAST_LOGS)/4_check.log; exit 1; }

fast-ci-flow: $(FAST_BUILD)/4_place.v
	@status=0; \
	if grep -E '$(UNMATCHED_SDC)' $(FAST_CI_LOGS); then \
		echo "fast-ci-flow: constraints name objects that do not exist"; status=1; \
	fi; \
	if grep -E '$(CHECK_FAULTS)' $(FAST_LOGS)/4_check.log || [ "$$(cat $(FAST_BUILD)/4_check.status)" != 0 ]; then \
		echo "fast-ci-flow: the placed design fails its checks ($(FAST_LOGS)/4_check.log)"; status=1; \
	fi; \
	if [ $$status = 0 ]; then echo "fast-ci-flow: passed"; fi; \
	exit $$status

fast-placed-equiv: $(FAST_BUILD)/4_place.v $(FAST_BUILD)/1_synth.v
	@$(MAKE) --no-print-directory fast-equiv FAST_EQUIVALENCE_NETLIST=$< FAST_EQUIVALENCE=$(FAST_BUILD)/equivalence_placed

fast-early: $(FAST_BUILD)/4_place.def
	signoff run signoff/$(FAST).toml -j 4 --early $<
