# OWN CHECKS, CONTINUOUS INTEGRATION AND HAND-OFF OF THE DERIVATIVE
# Release 1.0's own checks on the derivative's netlist and layout, with its
# triply patched RTL, its SRAM model, its constraints and its settings.
COMPACT_NETLIST := $(COMPACT_BUILD)/final/$(DESIGN).v
COMPACT_DEF := $(COMPACT_BUILD)/final/$(DESIGN).def
COMPACT_PLACED_DEF := $(COMPACT_BUILD)/4_place.def

# In a sub-make with COMPACT_CHECKS set, the release's check rules run with
# the derivative's SRAM model and its Liberty view, and every layout script
# reads the derivative's settings. Scan shift drives the SRAM pins from
# scanned state, so the model's range check is off there.
ifneq ($(COMPACT_CHECKS),)
SRAM_MODEL := $(COMPACT_SRAM_MODEL)
scan_shift = $(call simulate,ssba_scan_tb,$(SRAM_MODEL) $(1) tb/ssba_scan_tb.sv,+lengths=$(2) +no_sram_range_check) > $(3) 2>&1
$(eval compact_release_corner_libs = $(value corner_libs))
corner_libs = $(patsubst %/fakeram_256x64.lib,%/$(COMPACT_MACRO).lib,$(call compact_release_corner_libs,$(1)))
export SETTINGS := $(COMPACT_SETTINGS)
endif

COMPACT_CHECK_VARS = COMPACT_CHECKS=1 LOGS=$(COMPACT_LOGS) SIMULATION=$(COMPACT_BUILD)/simulation \
	RESET_RTL="$(COMPACT_RTL)" SDC=$(COMPACT_SDC) MODEL_SDC=$(COMPACT_MODEL_SDC) \
	SCAN_NETLIST=$(COMPACT_NETLIST) RESET_NETLIST=$(COMPACT_NETLIST) VT_INPUT=$(COMPACT_DEF) \
	INSERTION_INPUT=$(COMPACT_BUILD)/5_3_leakage.odb

.PHONY: compact-own-checks compact-floorplan-check compact-placed-floorplan-check compact-sram-clock-check \
	compact-classes compact-report

compact-own-checks: $(COMPACT_NETLIST) $(COMPACT_DEF) $(COMPACT_BUILD)/5_3_leakage.odb $(COMPACT_SRC)/ready
	$(MAKE) --no-print-directory scan-sim scan-sim-selftest reset-sim reset-sim-netlist reset-sim-selftest \
		vt-mix vt-mix-selftest insertion insertion-selftest $(COMPACT_CHECK_VARS)
	$(MAKE) --no-print-directory compact-floorplan-check compact-sram-clock-check compact-model-selftest
	python3 scripts/clock_layers.py $(COMPACT_DEF)

# FLOORPLAN AND SCAN TARGETS IN THE DERIVATIVE'S OWN OUTLINE
# Release 1.0's check with the derivative's settings judges the outline that
# the derivative's netlist gives (54 % and 1.4:1), the SRAM row flush with
# the north edge in facing pairs, the pin sides and order, and the chains.
# The grade's check judges the densest 10 um window of the placed layout
# (C2), with the placed layout as its own reference, and on the final layout
# reports the window figure and holds die, core, SRAMs and pins to the
# placed ones.
# $(call compact_outline_check,DEF)
compact_outline_check = SETTINGS=$(COMPACT_SETTINGS) python3 scripts/check_floorplan.py --def $(1) \
	--netlist $(COMPACT_BUILD)/1_synth.v
# $(call compact_window_check,DEF)
compact_window_check = SETTINGS=$(COMPACT_SETTINGS) python3 fast/check_floorplan.py --def $(1) \
	--netlist $(COMPACT_BUILD)/1_synth.v --reference $(COMPACT_PLACED_DEF)

compact-placed-floorplan-check: $(COMPACT_PLACED_DEF) $(COMPACT_BUILD)/1_synth.v
	$(call compact_outline_check,$(COMPACT_PLACED_DEF)) --selftest
	$(call compact_window_check,$(COMPACT_PLACED_DEF)) --selftest

compact-floorplan-check: $(COMPACT_DEF) $(COMPACT_BUILD)/1_synth.v compact-placed-floorplan-check
	$(call compact_outline_check,$(COMPACT_DEF))
	$(call compact_window_check,$(COMPACT_DEF)) --density-reported
	$(call compact_window_check,$(COMPACT_DEF)) --density-reported --selftest

# Each SRAM clock pin behind its own bank's gate, on the final layout.
compact-sram-clock-check: $(COMPACT_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 compact/check_sram_clock.py --def $< --selftest

# WORST PATHS BY CLASS
# The grade's class report, run from a copy that names the derivative's SRAM
# and reads the settings from the repository root; the copy must differ in
# those two lines only.
COMPACT_CLASSES_SCRIPT := $(COMPACT_BUILD)/scripts/timing_classes.tcl

$(COMPACT_CLASSES_SCRIPT): fast/timing_classes.tcl
	@mkdir -p $(@D)
	@sed -e 's/fakeram_256x64/$(COMPACT_MACRO)/' \
		-e 's|^source \[file join \[file dirname \[info script\]\] settings.tcl\]$$|source fast/settings.tcl|' $< > $@
	@changed=$$({ diff $< $@ || true; } | grep -c '^>'); [ $$changed = 2 ] \
		|| { echo "$@: $$changed lines changed, 2 expected"; rm -f $@; exit 1; }

# $(call compact_classes,DATABASE,OUT,SETTINGS)
compact_classes = IN=$(1) OUT=$(2) $(3) $(COMPACT_ENV) $(call layout,$(COMPACT_CLASSES_SCRIPT)) > $(2:.tsv=.log) 2>&1 \
	|| { tail -n 20 $(2:.tsv=.log); exit 1; }

$(COMPACT_BUILD)/reports/classes_place.tsv: $(COMPACT_BUILD)/4_place.odb $(COMPACT_CLASSES_SCRIPT)
	@mkdir -p $(@D)
	@$(call compact_classes,$<,$@,)
	@grep '^classes: ' $(@:.tsv=.log)

$(COMPACT_BUILD)/reports/classes_cts.tsv: $(COMPACT_BUILD)/5_1_cts.odb $(COMPACT_CLASSES_SCRIPT)
	@mkdir -p $(@D)
	@$(call compact_classes,$<,$@,PROPAGATED=1)
	@grep -E '^(classes|sram-clock): ' $(@:.tsv=.log)

$(COMPACT_BUILD)/reports/classes_final.tsv: $(COMPACT_BUILD)/5_3_leakage.odb $(COMPACT_CLASSES_SCRIPT)
	@mkdir -p $(@D)
	@$(call compact_classes,$<,$@,PROPAGATED=1 SPEF=$(COMPACT_BUILD)/5_3_leakage.spef)
	@grep -E '^(classes|sram-clock): ' $(@:.tsv=.log)

compact-classes: $(addprefix $(COMPACT_BUILD)/reports/classes_,place.tsv cts.tsv final.tsv)

# Cells after synthesis, worst paths by class and leakage before and after
# the recovery.
compact-report: compact-classes $(COMPACT_BUILD)/5_3_leakage.odb
	@echo "compact-report: cells after synthesis"; grep -E '^(cells|area|registers)' $(COMPACT_BUILD)/synth/results.txt
	@echo "compact-report: leakage recovery"; cat $(COMPACT_BUILD)/reports/leakage_eco.rpt

# EQUIVALENCE
# The final netlist, or the one that COMPACT_EQUIVALENCE_NETLIST names,
# against the triply patched RTL, with the derivative's SRAM view. No file
# prerequisites, so that the patched RTL reaches no stamp of release-1.
.PHONY: compact-equiv

COMPACT_EQUIVALENCE_NETLIST ?= $(COMPACT_NETLIST)
COMPACT_EQUIVALENCE ?= $(COMPACT_BUILD)/equivalence

compact-equiv: RTL := $(COMPACT_RTL)
compact-equiv: SS_LIBS := $(COMPACT_SS_LIBS)
compact-equiv:
	@test -s $(COMPACT_EQUIVALENCE_NETLIST) || { echo "compact-equiv: $(COMPACT_EQUIVALENCE_NETLIST) is missing"; exit 1; }
	$(call equivalence_check,$(COMPACT_EQUIVALENCE_NETLIST),$(COMPACT_EQUIVALENCE),$(COMPACT_BUILD)/synth/stages,$(COMPACT_LOGS)/$(notdir $(COMPACT_EQUIVALENCE)).log)

# HAND-OFF VIEWS
# The release's view rules, pointed at the derivative's layout, folders,
# constraints and SRAM view (the clock of the models and the chip's budgets
# at 941 ps, as release 1.0's).
COMPACT_VIEW_VARS = VIEW_ODB=$(COMPACT_BUILD)/5_3_leakage.odb VIEWS=$(COMPACT_BUILD)/final \
	HANDOFF=$(COMPACT_BUILD)/handoff BROKEN=$(COMPACT_BUILD)/handoff_broken ACCURACY=$(COMPACT_BUILD)/accuracy \
	LOGS=$(COMPACT_LOGS) SDC=$(COMPACT_SDC) MODEL_SDC=$(COMPACT_MODEL_SDC) CHIP_SDC=constraints/$(COMPACT)_chip.sdc \
	MODEL_PERIOD=941 COMPACT_CHECKS=1 ECO_VIEWS=1 FAST_VIEWS=1 COMPACT_VIEWS=1

.PHONY: compact-handoff compact-handoff-selftest compact-model-accuracy

compact-handoff compact-handoff-selftest compact-model-accuracy: compact-%: $(COMPACT_BUILD)/5_3_leakage.odb compact-final
	$(MAKE) --no-print-directory $* $(COMPACT_VIEW_VARS)

# Only the top-level make adds the derivative's views.
ifeq ($(ECO_VIEWS)$(FAST_VIEWS)$(COMPACT_VIEWS),)
handoff: compact-handoff
handoff-selftest: compact-handoff-selftest
model-accuracy: compact-model-accuracy
endif

# SIGN-OFF
# The sign-off command on the derivative, then its own checks and report;
# the target fails if any of them fails.
.PHONY: compact-signoff

compact-signoff: $(COMPACT_BUILD)/synth/$(DESIGN).v $(COMPACT_DEF) $(COMPACT_BUILD)/final/$(DESIGN).gds $(COMPACT_NETLIST) \
		$(COMPACT_SRC)/ready
	@signoff run signoff/$(COMPACT).toml $(SIGNOFF_ARGS) && status=0 || status=$$?; \
	$(MAKE) --no-print-directory compact-own-checks compact-report || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The sign-off groups lock, design and bench on the triply patched copy, the
# derivative's flow through placement with release 1.0's placed-design
# checks, the equivalence of its placed netlist, the early sign-off on the
# placed DEF, and its floorplan check there.
.PHONY: compact-bench-signoff compact-ci-flow compact-placed-equiv compact-early

COMPACT_CI_STEPS := compact-bench-signoff compact-ci-flow compact-placed-equiv compact-early \
	compact-placed-floorplan-check
CI_STEPS += $(COMPACT_CI_STEPS)
ci-steps: $(COMPACT_CI_STEPS)

COMPACT_CI_LOGS = $(COMPACT_LOGS)/1_synth.log $(COMPACT_LOGS)/2_1_floorplan.log $(COMPACT_LOGS)/2_2_scan_swap.log \
	$(COMPACT_LOGS)/3_pdn.log $(COMPACT_LOGS)/4_place.log $(COMPACT_LOGS)/4_check.log

compact-bench-signoff: $(COMPACT_SRC)/ready
	signoff run signoff/$(COMPACT).toml -j 2 --only lock,design,bench

$(COMPACT_BUILD)/4_place.v: $(COMPACT_BUILD)/4_place.odb tools/ci_check.tcl
	@echo "check ($(COMPACT)): placed design, log in $(COMPACT_LOGS)/4_check.log"
	@IN=$< OUT=$@ $(COMPACT_ENV) $(call layout_checked,tools/ci_check.tcl,$(COMPACT_LOGS)/4_check.json) \
		> $(COMPACT_LOGS)/4_check.log 2>&1 && status=0 || status=$$?; echo $$status > $(COMPACT_BUILD)/4_check.status
	@test -s $@ || { tail -n 40 $(COMPACT_LOGS)/4_check.log; exit 1; }

compact-ci-flow: $(COMPACT_BUILD)/4_place.v
	@status=0; \
	if grep -E '$(UNMATCHED_SDC)' $(COMPACT_CI_LOGS); then \
		echo "compact-ci-flow: constraints name objects that do not exist"; status=1; \
	fi; \
	if grep -E '$(CHECK_FAULTS)' $(COMPACT_LOGS)/4_check.log || [ "$$(cat $(COMPACT_BUILD)/4_check.status)" != 0 ]; then \
		echo "compact-ci-flow: the placed design fails its checks ($(COMPACT_LOGS)/4_check.log)"; status=1; \
	fi; \
	if [ $$status = 0 ]; then echo "compact-ci-flow: passed"; fi; \
	exit $$status

compact-placed-equiv: $(COMPACT_BUILD)/4_place.v $(COMPACT_BUILD)/1_synth.v
	@$(MAKE) --no-print-directory compact-equiv COMPACT_EQUIVALENCE_NETLIST=$< \
		COMPACT_EQUIVALENCE=$(COMPACT_BUILD)/equivalence_placed

compact-early: $(COMPACT_PLACED_DEF)
	signoff run signoff/$(COMPACT).toml -j 4 --early $<
