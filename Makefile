DESIGN := ssba
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
THREADS := 4

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

empty :=
space := $(empty) $(empty)
comma := ,

# SOURCES
RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SDC := constraints/$(DESIGN).sdc

# LIBRARIES
# Slow corner of every Vt, RVT first. The first library gives the units, and
# the SRAM view comes last because its Liberty is in ns and pF.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ss_libs = $(sort $(wildcard $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(addsuffix _$(1)_SS_nldm_*.lib*,AO INVBUF OA SEQ SIMPLE))))
SS_LIBS := $(call ss_libs,RVT) $(call ss_libs,LVT) $(call ss_libs,SLVT) $(LIB_DIR)/fakeram_256x64.lib

include tools/tools.mk

.PHONY: synth floorplan pdn place ci-flow equiv early signoff clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

# CONTENT STAMPS
# A stamp is rewritten only when the sum over its inputs and settings
# changes, so a stage runs again on new content and not on a new date.
# $(call stamp,INPUT_FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl,$(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@mkdir -p $(BUILD)/synth $(LOGS)
	@rm -rf $(BUILD)/synth/stages
	@echo "synthesis: $(DESIGN), log in $(LOGS)/1_synth.log"
	@$(call synthesize,$(BUILD)/synth) 2>&1 | tee $(LOGS)/1_synth.log
	@cp $(BUILD)/synth/$(DESIGN).v $@

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/1_synth.v

# LAYOUT
# Each script reads the database or netlist IN and writes the database OUT.
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(SDC)
LAYOUT_COMMON := flow/settings.tcl $(SDC)
LAYOUT_SETTINGS = $(THREADS) $(PLATFORM_DIR)

# $(call run_layout,SCRIPT,IN,OUT,LOG)
define run_layout
	@mkdir -p $(LOGS)
	@echo "layout: $(1), log in $(4)"
	@IN=$(2) OUT=$(3) $(LAYOUT_ENV) $(call layout,$(1)) > $(4) 2>&1 || { tail -n 40 $(4); exit 1; }
endef

# The flops become scan flops right after the floorplan, before the grid and
# placement see them.
$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan_swap.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/1_synth.v,$(BUILD)/2_1_floorplan.odb,$(LOGS)/2_1_floorplan.log)
	$(call run_layout,flow/scan_swap.tcl,$(BUILD)/2_1_floorplan.odb,$@,$(LOGS)/2_2_scan_swap.log)

$(BUILD)/3_pdn.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/pdn.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.stamp
	$(call run_layout,flow/pdn.tcl,$(BUILD)/2_floorplan.odb,$@,$(LOGS)/3_pdn.log)

# Global placement, scan stitch by location, detailed placement
$(BUILD)/4_place.stamp: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/4_place.odb: $(BUILD)/4_place.stamp
	$(call run_layout,flow/place.tcl,$(BUILD)/3_pdn.odb,$@,$(LOGS)/4_place.log)

$(BUILD)/4_place.def: $(BUILD)/4_place.odb

# CI FLOW
# Synthesis through placement. The placed design is then held to its
# constraints, macro placement, supplies and clocks, and every log to
# constraints that name something. The check also writes the placed netlist,
# which stays for the equivalence check whatever the check finds.
CI_LOGS = $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log $(LOGS)/2_2_scan_swap.log \
	$(LOGS)/3_pdn.log $(LOGS)/4_place.log $(LOGS)/4_check.log

$(BUILD)/4_place.v: $(BUILD)/4_place.odb tools/ci_check.tcl
	@echo "check: placed design, log in $(LOGS)/4_check.log"
	@IN=$< OUT=$@ $(LAYOUT_ENV) $(call layout_checked,tools/ci_check.tcl,$(LOGS)/4_check.json) \
		> $(LOGS)/4_check.log 2>&1 && status=0 || status=$$?; echo $$status > $(BUILD)/4_check.status
	@test -s $@ || { tail -n 40 $(LOGS)/4_check.log; exit 1; }

ci-flow: $(BUILD)/4_place.v
	@status=0; \
	if grep -E '$(UNMATCHED_SDC)' $(CI_LOGS); then \
		echo "ci-flow: constraints name objects that do not exist"; status=1; \
	fi; \
	if grep -E '$(CHECK_FAULTS)' $(LOGS)/4_check.log || [ "$$(cat $(BUILD)/4_check.status)" != 0 ]; then \
		echo "ci-flow: the placed design fails its checks ($(LOGS)/4_check.log)"; status=1; \
	fi; \
	if [ $$status = 0 ]; then echo "ci-flow: passed"; fi; \
	exit $$status

# EQUIVALENCE
# The last netlist of the CI flow against the RTL, with scan held off and
# the scan outputs taken off both sides.
EQUIVALENCE := $(BUILD)/equivalence
EQUIVALENCE_NETLIST ?= $(BUILD)/4_place.v

equiv: $(EQUIVALENCE_NETLIST) $(BUILD)/1_synth.v
	@rm -rf $(EQUIVALENCE)
	@mkdir -p $(EQUIVALENCE)/in $(LOGS)
	@echo "equivalence: $(EQUIVALENCE_NETLIST) against the RTL, log in $(LOGS)/equivalence.log"
	@$(call reference,$(EQUIVALENCE)/in/ref.v) > $(LOGS)/equivalence.log 2>&1 || { cat $(LOGS)/equivalence.log; exit 1; }
	@python3 tools/strip_ports.py $(DESIGN) $(EQUIVALENCE_NETLIST) $(EQUIVALENCE)/in/net.v scan_out
	@cp -r $(BUILD)/synth/stages $(EQUIVALENCE)/in/stages
	@$(call equivalence_job,$(EQUIVALENCE))
	@$(call equivalence,$(EQUIVALENCE)) 2>&1 | tee -a $(abspath $(LOGS))/equivalence.log

# SIGN-OFF
EARLY_INPUT ?= $(BUILD)/4_place.def

early: $(EARLY_INPUT)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_INPUT)

signoff: $(BUILD)/synth/$(DESIGN).v $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds
	signoff run signoff/$(DESIGN).toml

clean:
	rm -rf $(BUILD) build/signoff

FORCE:

# CONTINUOUS INTEGRATION
# Model checks, the sign-off groups that need only the sources, the flow
# through placement with its checks, equivalence of the placed netlist, the
# early sign-off on the placed layout, and the floorplan and scan targets.
.PHONY: ci model-test bench-signoff floorplan-check

model-test:
	python3 -m pytest -q model/test_model.py

bench-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants

floorplan-check: $(BUILD)/4_place.def $(BUILD)/1_synth.v
	python3 scripts/check_floorplan.py --def $(BUILD)/4_place.def --netlist $(BUILD)/1_synth.v --selftest

ci: model-test bench-signoff ci-flow equiv early floorplan-check
