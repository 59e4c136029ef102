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
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ss_libs = $(sort $(wildcard $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(addsuffix _$(1)_SS_nldm_*.lib*,AO INVBUF OA SEQ SIMPLE))))
SS_LIBS := $(call ss_libs,RVT) $(call ss_libs,LVT) $(call ss_libs,SLVT) $(LIB_DIR)/fakeram_256x64.lib

include tools/tools.mk

.PHONY: synth floorplan pdn place cts route leakage gds final abstract insertion insertion-selftest ci-flow equiv early signoff clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_1_cts.odb
route: $(BUILD)/5_route.odb
leakage: $(BUILD)/5_3_leakage.odb
gds: $(BUILD)/final/$(DESIGN).gds
final: $(addprefix $(BUILD)/final/$(DESIGN).,def gds v spef png) insertion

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
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(SDC) DESIGN=$(DESIGN) MODEL_SDC=$(MODEL_SDC)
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
	$(call stamp,$< $(LAYOUT_COMMON) flow/pdn.tcl flow/pdn_grid.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.stamp
	$(call run_layout,flow/pdn.tcl,$(BUILD)/2_floorplan.odb,$@,$(LOGS)/3_pdn.log)

# Global placement, scan stitch by location, detailed placement
$(BUILD)/4_place.stamp: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/4_place.odb: $(BUILD)/4_place.stamp
	$(call run_layout,flow/place.tcl,$(BUILD)/3_pdn.odb,$@,$(LOGS)/4_place.log)

$(BUILD)/4_place.def: $(BUILD)/4_place.odb

# Clock tree with SLVT clock cells, and repair at both corners
$(BUILD)/5_1_cts.stamp: $(BUILD)/4_place.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/cts.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/5_1_cts.odb: $(BUILD)/5_1_cts.stamp
	$(call run_layout,flow/cts.tcl,$(BUILD)/4_place.odb,$@,$(LOGS)/5_1_cts.log)

# Global route, repair, fill and detailed route, in four sessions: the two
# that load no timing views route every clock net, leaves too, on M5 to M7
$(BUILD)/5_route.stamp: $(BUILD)/5_1_cts.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/route_global.tcl flow/route_guides.tcl flow/route_repair.tcl flow/route_wires.tcl flow/route_timing.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/5_route.odb: LAYOUT_ENV += GUIDES=$(BUILD)/5_2_0.guide
$(BUILD)/5_route.odb: $(BUILD)/5_route.stamp
	$(call run_layout,flow/route_guides.tcl,$(BUILD)/5_1_cts.odb,$(BUILD)/5_2_0.guide,$(LOGS)/5_2_0_guides.log)
	$(call run_layout,flow/route_repair.tcl,$(BUILD)/5_1_cts.odb,$(BUILD)/5_2_1_repair.odb,$(LOGS)/5_2_1_repair.log)
	$(call run_layout,flow/route_wires.tcl,$(BUILD)/5_2_1_repair.odb,$@,$(LOGS)/5_2_2_wires.log)
	$(call run_layout,flow/route_timing.tcl,$@,$@,$(LOGS)/5_2_3_timing.log)

# Leakage recovery: Vt swaps on the routed database, no new wires
$(BUILD)/5_3_leakage.stamp: $(BUILD)/5_route.odb FORCE
	$(call stamp,$< $(BUILD)/5_route.spef $(LAYOUT_COMMON) flow/leakage_eco.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/5_3_leakage.odb: $(BUILD)/5_3_leakage.stamp
	$(call run_layout,flow/leakage_eco.tcl,$(BUILD)/5_route.odb,$@,$(LOGS)/5_3_leakage.log)

$(BUILD)/5_3_leakage.def $(BUILD)/5_3_leakage.v: $(BUILD)/5_3_leakage.odb

# FINAL VIEWS
# KLayout streams the routed DEF with the cells' own layout from the
# platform, and OpenROAD draws the picture offscreen.
$(BUILD)/final/$(DESIGN).def: $(BUILD)/5_3_leakage.odb
	@mkdir -p $(@D)
	@cp $(BUILD)/5_3_leakage.def $@

# The netlist and the router's extracted parasitics (the platform's
# extraction rules) of the same database, for the chip's timing and LVS.
$(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).spef: $(BUILD)/final/$(DESIGN).%: $(BUILD)/5_3_leakage.odb
	@mkdir -p $(@D)
	@cp $(BUILD)/5_3_leakage.$* $@

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def flow/gds.py
	@mkdir -p $(LOGS)
	@echo "gds: $@, log in $(LOGS)/6_gds.log"
	@klayout -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$< -rd top=$(DESIGN) -rd gds=$@ \
		> $(LOGS)/6_gds.log 2>&1 || { tail -n 40 $(LOGS)/6_gds.log; exit 1; }

$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).def flow/picture.tcl
	@mkdir -p $(LOGS)
	@echo "picture: $@, log in $(LOGS)/6_picture.log"
	@QT_QPA_PLATFORM=offscreen IN=$< OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(LOGS)/6_picture.log 2>&1 || { tail -n 40 $(LOGS)/6_picture.log; exit 1; }

# VIEWS FOR THE CHIP
# A Liberty timing model a corner, each written in a session of its own,
# and the LEF abstract with the slow one. VIEW_ODB and VIEWS name the
# layout and the folder of its views, so that an ECO's layout gets the same.
VIEW_ODB ?= $(BUILD)/5_3_leakage.odb
VIEWS ?= $(BUILD)/final
MODEL_CORNERS := slow typ fast
MODEL_SDC := constraints/$(DESIGN)_model.sdc

$(VIEWS)/$(DESIGN)_%.lib: $(VIEW_ODB) flow/abstract.tcl $(MODEL_SDC)
	@mkdir -p $(@D) $(LOGS)
	@echo "layout: flow/abstract.tcl, corner $*, log in $(LOGS)/7_abstract_$*.log"
	@IN=$< OUT=$@ CORNER=$* $(LAYOUT_ENV) $(call layout,flow/abstract.tcl) > $(LOGS)/7_abstract_$*.log 2>&1 \
		|| { tail -n 40 $(LOGS)/7_abstract_$*.log; exit 1; }
	@test -s $@

$(VIEWS)/$(DESIGN)_slow.lib: LAYOUT_ENV += LEF=$(VIEWS)/$(DESIGN).lef

abstract: $(addprefix $(VIEWS)/$(DESIGN)_,$(addsuffix .lib,$(MODEL_CORNERS)))

# INSERTION DELAY
# Every flop and SRAM clock pin at SS, on the extracted routes. The selftest
# passes only when a limit below the measured delay fails the check.
INSERTION_INPUT ?= $(BUILD)/5_3_leakage.odb

# $(call insertion_check,LIMIT,LOG)
insertion_check = IN=$(INSERTION_INPUT) $(if $(1),INSERTION_LIMIT=$(1)) $(LAYOUT_ENV) \
	$(call layout,scripts/insertion.tcl) > $(2) 2>&1

insertion: $(INSERTION_INPUT)
	@mkdir -p $(LOGS)
	@echo "insertion: $(INSERTION_INPUT), log in $(LOGS)/insertion.log"
	@$(call insertion_check,$(INSERTION_LIMIT),$(LOGS)/insertion.log) && status=0 || status=$$?; \
	grep '^insertion: ' $(LOGS)/insertion.log || tail -n 20 $(LOGS)/insertion.log; \
	exit $$status

insertion-selftest: $(INSERTION_INPUT)
	@mkdir -p $(LOGS)
	@if $(call insertion_check,100,$(LOGS)/insertion_selftest.log); then \
		echo "insertion-selftest: a limit of 100 ps was NOT caught"; exit 1; \
	elif grep -q '^insertion: fail' $(LOGS)/insertion_selftest.log; then \
		grep '^insertion: fail, ' $(LOGS)/insertion_selftest.log; echo "insertion-selftest: caught"; \
	else \
		tail -n 20 $(LOGS)/insertion_selftest.log; echo "insertion-selftest: the run ended without a verdict"; exit 1; \
	fi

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

# $(call equivalence_check,NETLIST,FOLDER,SYNTHESIS_STAGES,LOG) against $(RTL)
define equivalence_check
	@rm -rf $(2)
	@mkdir -p $(2)/in $(dir $(4))
	@echo "equivalence: $(1) against the RTL, log in $(4)"
	@$(call reference,$(2)/in/ref.v) > $(4) 2>&1 || { cat $(4); exit 1; }
	@python3 tools/strip_ports.py $(DESIGN) $(1) $(2)/in/net.v scan_out
	@cp -r $(3) $(2)/in/stages
	@$(call equivalence_job,$(2))
	@$(call equivalence,$(2)) 2>&1 | tee -a $(abspath $(4))
endef

equiv: $(EQUIVALENCE_NETLIST) $(BUILD)/1_synth.v
	$(call equivalence_check,$(EQUIVALENCE_NETLIST),$(EQUIVALENCE),$(BUILD)/synth/stages,$(LOGS)/equivalence.log)

# SIGN-OFF
EARLY_INPUT ?= $(BUILD)/4_place.def

early: $(EARLY_INPUT)
	signoff run signoff/$(DESIGN).toml -j 4 --early $(EARLY_INPUT)

# The sign-off command first, then the project's own checks on the routed
# netlist and layout, then the same for the record-number ECO on that
# layout, for the 1.2 GHz grade and for the derivative with 128-word SRAMs;
# the target fails if any of them fails.
# SIGNOFF_ARGS passes options such as --record or -j to the command.
SIGNOFF_ARGS ?=
FINAL_NETLIST := $(BUILD)/5_3_leakage.v

signoff: $(BUILD)/synth/$(DESIGN).v $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds $(FINAL_NETLIST)
	@signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) && status=0 || status=$$?; \
	$(MAKE) own-checks SCAN_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST) \
		VT_INPUT=$(BUILD)/final/$(DESIGN).def || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) fast-signoff || status=1; \
	$(MAKE) compact-signoff || status=1; \
	exit $$status

own-checks: scan-sim scan-sim-selftest reset-sim reset-sim-netlist reset-sim-selftest \
	vt-mix vt-mix-selftest insertion insertion-selftest floorplan-check clock-layers

clean:
	rm -rf $(BUILD) build/signoff

FORCE:

# CONTINUOUS INTEGRATION
# Model checks, the sign-off groups that need only the sources, the flow
# through placement with its checks, equivalence of the placed netlist, the
# early sign-off on the placed layout, and the floorplan and scan targets;
# then the ECO's model checks, source groups and wrap bench on its copy, and
# the grade's source groups, flow, equivalence and early sign-off. The steps
# run side by side in one make, so that a build that two steps read is made
# once, and every recipe's start and end go to CI_TIMES.
.PHONY: ci ci-steps model-test bench-signoff floorplan-check ir-estimate clock-layers

CI_JOBS := 6
CI_TIMES_FILE := build/ci_times.txt
CI_STEPS := model-test bench-signoff ci-flow equiv early floorplan-check \
	eco-model-test eco-bench-signoff record-wrap record-wrap-selftest record-cases-selftest \
	fast-bench-signoff fast-ci-flow fast-placed-equiv fast-early fast-placed-floorplan-check

model-test:
	python3 -m pytest -q model/test_model.py

bench-signoff:
	signoff run signoff/$(DESIGN).toml -j 4 --only lock,design,bench,coverage,mutants

floorplan-check: $(BUILD)/4_place.def $(BUILD)/1_synth.v
	python3 scripts/check_floorplan.py --def $(BUILD)/4_place.def --netlist $(BUILD)/1_synth.v --selftest

ci:
	@mkdir -p $(dir $(CI_TIMES_FILE))
	@rm -f $(CI_TIMES_FILE)
	@$(MAKE) --no-print-directory --jobs=$(CI_JOBS) --keep-going --output-sync=target ci-steps \
		CI_TIMES=$(abspath $(CI_TIMES_FILE)) && status=0 || status=$$?; \
	python3 scripts/ci_times.py $(CI_TIMES_FILE) $(CI_STEPS) || status=1; \
	exit $$status

ci-steps: $(CI_STEPS)

# Under CI_TIMES, every recipe line runs through a shell that notes its
# target and times there.
ifdef CI_TIMES
SHELL := scripts/ci_shell.sh
.SHELLFLAGS = --target=$@ -o pipefail -ec
export CI_TIMES
endif

# OWN CHECKS
# Scan shift through every chain of a stitched netlist, the four-state reset
# simulation on the RTL and on a netlist, and the Vt mix. Each selftest
# target runs its check on a broken input and passes only when that fails.
.PHONY: scan-sim scan-sim-selftest reset-sim reset-sim-netlist reset-sim-selftest vt-mix vt-mix-selftest

SIMULATION := $(BUILD)/simulation
SRAM_MODEL := tb/fakeram_256x64_model.sv

# The kit models RVT cells only. A netlist is simulated from a copy in which
# LVT and SLVT cells take the name of the RVT cell of the same function.
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
	$(PLATFORM_DIR)/verilog/stdcell/empty.v

# $(call simulation_copy,NETLIST,COPY)
simulation_copy = mkdir -p $(dir $(2)) && sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(1) > $(2)

# SCAN SHIFT
SCAN_NETLIST ?= $(BUILD)/4_place.v
SCAN_NAME = $(basename $(notdir $(SCAN_NETLIST)))
SCAN_SIM = $(SIMULATION)/scan_$(SCAN_NAME)

# $(call scan_shift,NETLIST,LENGTHS,LOG)
scan_shift = $(call simulate,ssba_scan_tb,$(SRAM_MODEL) $(1) tb/ssba_scan_tb.sv,+lengths=$(2)) > $(3) 2>&1

$(SCAN_SIM)/netlist.v $(SCAN_SIM)/lengths.txt &: $(SCAN_NETLIST) scripts/scan_chains.py
	@mkdir -p $(LOGS)
	@$(call simulation_copy,$<,$(SCAN_SIM)/netlist.v)
	@python3 scripts/scan_chains.py $< --lengths $(SCAN_SIM)/lengths.txt | tee $(LOGS)/scan_chains_$(SCAN_NAME).log

scan-sim: $(SCAN_SIM)/netlist.v $(SCAN_SIM)/lengths.txt
	@echo "scan shift: $(SCAN_NETLIST), log in $(LOGS)/scan_sim_$(SCAN_NAME).log"
	@$(call scan_shift,$(SCAN_SIM)/netlist.v,$(SCAN_SIM)/lengths.txt,$(LOGS)/scan_sim_$(SCAN_NAME).log) \
		&& status=0 || status=$$?; \
	grep 'scan shift: ' $(LOGS)/scan_sim_$(SCAN_NAME).log || tail -n 20 $(LOGS)/scan_sim_$(SCAN_NAME).log; \
	[ $$status = 0 ] && grep -q '^scan shift: PASS' $(LOGS)/scan_sim_$(SCAN_NAME).log

# Two chains crossed, one chain cut, and a length one flop too long, each
# against the lengths of the intact netlist.
scan-sim-selftest: $(SCAN_SIM)/netlist.v $(SCAN_SIM)/lengths.txt
	@status=0; \
	for fault in swap cut length; do \
		netlist=$(SCAN_SIM)/netlist.v; \
		lengths=$(SCAN_SIM)/lengths.txt; \
		if [ $$fault = length ]; then \
			lengths=$(SCAN_SIM)/lengths_long.txt; \
			awk 'NR == 3 { $$1 += 1 } { print }' $(SCAN_SIM)/lengths.txt > $$lengths; \
			echo "broken lengths: chain 2 one flop longer"; \
		else \
			netlist=$(SCAN_SIM)/broken_$$fault.v; \
			python3 scripts/scan_chains.py $(SCAN_SIM)/netlist.v --corrupt $$fault --output $$netlist | tail -n 1; \
		fi; \
		log=$(LOGS)/scan_sim_selftest_$$fault.log; \
		if $(call scan_shift,$$netlist,$$lengths,$$log); then \
			echo "scan-sim-selftest: $$fault: NOT caught"; status=1; \
		elif grep -q 'scan shift: FAIL' $$log; then \
			grep -E 'scan shift: (chain [0-9]+: [0-9]+ flops.* [1-9][0-9]* errors|FAIL)' $$log; \
			echo "scan-sim-selftest: $$fault: caught"; \
		else \
			tail -n 20 $$log; echo "scan-sim-selftest: $$fault: the run ended without a verdict"; status=1; \
		fi; \
	done; \
	exit $$status

# RESET
RESET_NETLIST ?= $(BUILD)/4_place.v
RESET_NAME = $(basename $(notdir $(RESET_NETLIST)))

# $(call reset_run,DESIGN_FILES,PLUSARGS,LOG)
reset_run = $(call simulate,ssba_reset_tb,$(SRAM_MODEL) $(1) tb/ssba_reset_tb.sv,$(2)) > $(3) 2>&1

# $(call reset_check,DESIGN_FILES,NAME) runs with res_tready low and high.
define reset_check
	@mkdir -p $(LOGS)
	@echo "reset: $(2), logs in $(LOGS)/reset_sim_$(2)_ready*.log"
	@status=0; \
	for ready in 0 1; do \
		log=$(LOGS)/reset_sim_$(2)_ready$$ready.log; \
		plusargs=$$([ $$ready = 1 ] && echo +result_ready || true); \
		$(call reset_run,$(1),$$plusargs,$$log) && run=0 || run=$$?; \
		grep -E 'reset: ' $$log || tail -n 20 $$log; \
		[ $$run = 0 ] && grep -q '^reset: PASS' $$log || status=1; \
	done; \
	exit $$status
endef

RESET_RTL ?= $(RTL)

reset-sim:
	$(call reset_check,$(RESET_RTL),rtl)

reset-sim-netlist: $(RESET_NETLIST)
	@$(call simulation_copy,$<,$(SIMULATION)/reset_$(RESET_NAME)/netlist.v)
	$(call reset_check,$(SIMULATION)/reset_$(RESET_NAME)/netlist.v,$(RESET_NAME))

# No reset at all, and the same check on res_tdata, which reset leaves
# unknown.
reset-sim-selftest:
	@mkdir -p $(LOGS)
	@status=0; \
	for fault in reset_cycles=0 watch_data; do \
		log=$(LOGS)/reset_sim_selftest_$${fault%%=*}.log; \
		if $(call reset_run,$(RESET_RTL),+$$fault,$$log); then \
			echo "reset-sim-selftest: +$$fault: NOT caught"; status=1; \
		elif grep -q 'reset: FAIL' $$log; then \
			grep -m 3 -E '^reset: ' $$log; grep 'reset: FAIL' $$log; \
			echo "reset-sim-selftest: +$$fault: caught"; \
		else \
			tail -n 20 $$log; echo "reset-sim-selftest: +$$fault: the run ended without a verdict"; status=1; \
		fi; \
	done; \
	exit $$status

# VT MIX
VT_INPUT ?= $(BUILD)/4_place.def

vt-mix: $(VT_INPUT)
	python3 scripts/vt_mix.py $(VT_INPUT)

vt-mix-selftest: $(VT_INPUT)
	python3 scripts/vt_mix.py $(VT_INPUT) --selftest

# CLOCK LAYERS
# A report, not a check: routed clock length per layer, trunk and leaf nets.
clock-layers: $(BUILD)/final/$(DESIGN).def
	python3 scripts/clock_layers.py $<

# IR ESTIMATE
# The flow's own static IR estimate, to compare grids on a routed database
# (IR_GRID rebuilds its grid first); instance powers come from a sign-off
# power report. Sign-off's ir check gives the figures of record.
IR_INPUT ?= $(BUILD)/5_route.odb
IR_POWER ?= build/signoff/$(DESIGN)/power/instances.tsv
IR_GRID ?=
IR_OUT ?= $(BUILD)/ir_estimate

ir-estimate: $(IR_INPUT)
	@mkdir -p $(LOGS)
	@IN=$(IR_INPUT) POWER=$(IR_POWER) GRID=$(IR_GRID) OUT=$(IR_OUT) $(LAYOUT_ENV) \
		$(call layout,scripts/ir_estimate.tcl) > $(LOGS)/ir_estimate.log 2>&1 || { tail -n 20 $(LOGS)/ir_estimate.log; exit 1; }
	@grep -E 'ir_estimate:|Net +:|Percentage drop' $(LOGS)/ir_estimate.log

# HAND-OFF VIEWS
# The views that the chip takes, gathered in one folder and read back once
# by the open tools that load them there.
.PHONY: handoff handoff-selftest model-accuracy

HANDOFF ?= $(BUILD)/handoff
HANDOFF_COPIES := $(addprefix $(HANDOFF)/$(DESIGN),.gds .v _slow.lib _typ.lib _fast.lib _max.spef _min.spef)
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).sdc

# Every Vt of the kit at SS, TT or FF, then the SRAM view. The files are
# named as in flow/settings.tcl, because the FF folder holds a second
# SIMPLE RVT library.
# $(call corner_libs,SS|TT|FF)
corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib)) $(LIB_DIR)/fakeram_256x64.lib
kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
rc_corner = $(if $(filter slow,$(1)),max,$(if $(filter fast,$(1)),min,typ))

# PARASITICS
# One extraction an RC corner, each in a session of its own, and each timing
# model reads the parasitics of its own corner.
.PRECIOUS: $(VIEWS)/$(DESIGN)_%.spef.stamp

$(VIEWS)/$(DESIGN)_%.spef.stamp: $(VIEW_ODB) FORCE
	$(call stamp,$< flow/settings.tcl flow/extract.tcl,$* $(LAYOUT_SETTINGS))

$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/$(DESIGN)_%.spef.stamp
	@mkdir -p $(LOGS)
	@echo "layout: flow/extract.tcl, RC corner $*, log in $(LOGS)/7_extract_$*.log"
	@IN=$(VIEW_ODB) OUT=$@ RC_CORNER=$* $(LAYOUT_ENV) $(call layout,flow/extract.tcl) \
		> $(LOGS)/7_extract_$*.log 2>&1 || { tail -n 40 $(LOGS)/7_extract_$*.log; exit 1; }
	@test -s $@

$(foreach corner,$(MODEL_CORNERS),$(eval \
$(VIEWS)/$(DESIGN)_$(corner).lib: $(VIEWS)/$(DESIGN)_$(call rc_corner,$(corner)).spef))
$(foreach corner,$(MODEL_CORNERS),$(eval \
$(VIEWS)/$(DESIGN)_$(corner).lib: LAYOUT_ENV += SPEF=$(VIEWS)/$(DESIGN)_$(call rc_corner,$(corner)).spef))

# CONSTRAINTS FOR THE CHIP
# constraints/ssba_chip.sdc with the register that sign-off's port budgets
# count from on this layout written in by name.
CHIP_SDC ?= constraints/$(DESIGN)_chip.sdc

$(VIEWS)/7_chip_sdc.stamp: $(VIEW_ODB) FORCE
	$(call stamp,$< flow/settings.tcl flow/chip_sdc.tcl $(CHIP_SDC) $(SDC),$(LAYOUT_SETTINGS))

$(HANDOFF)/$(DESIGN).sdc: $(VIEWS)/7_chip_sdc.stamp $(VIEWS)/$(DESIGN)_max.spef $(VIEWS)/$(DESIGN)_min.spef
	@mkdir -p $(LOGS)
	@echo "layout: flow/chip_sdc.tcl, log in $(LOGS)/7_chip_sdc.log"
	@IN=$(VIEW_ODB) OUT=$@ TEMPLATE=$(CHIP_SDC) \
		SPEF_MAX=$(VIEWS)/$(DESIGN)_max.spef SPEF_MIN=$(VIEWS)/$(DESIGN)_min.spef \
		$(LAYOUT_ENV) $(call layout,flow/chip_sdc.tcl) > $(LOGS)/7_chip_sdc.log 2>&1 \
		|| { tail -n 40 $(LOGS)/7_chip_sdc.log; exit 1; }
	@grep '^chip_sdc: ' $(LOGS)/7_chip_sdc.log

# COLLECTION
$(HANDOFF_COPIES): $(HANDOFF)/%: $(VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# The abstract is written beside the slow model.
$(HANDOFF)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_slow.lib
	@mkdir -p $(@D)
	cp $(VIEWS)/$(DESIGN).lef $@

# READ-BACK
# The timer reads the netlist with each parasitics file, the constraints in
# both modes and the three models; the layout tool reads the abstract, and
# KLayout the GDS. Pins must match the netlist's ports, and any warning
# fails, except the empty boxes of the kit's physical-only cells.
# $(call check_views,FOLDER,LOG)
check_views = python3 scripts/check_views.py $(1) --design $(DESIGN) --platform $(PLATFORM_DIR) \
	--slow-libs "$(call corner_libs,SS)" --fast-libs "$(call corner_libs,FF)" --work $(1)_check > $(2) 2>&1

handoff: $(HANDOFF_VIEWS)
	@mkdir -p $(LOGS)
	@echo "handoff: reading back $(HANDOFF), log in $(LOGS)/handoff.log"
	@$(call check_views,$(HANDOFF),$(LOGS)/handoff.log) && status=0 || status=$$?; \
	cat $(LOGS)/handoff.log; exit $$status

# A copy of the views with an abstract pin renamed, a model pin turned
# round, and constraints that name a port that does not exist. Each must be
# caught.
BROKEN ?= $(BUILD)/handoff_broken

handoff-selftest: $(HANDOFF_VIEWS)
	@rm -rf $(BROKEN) && mkdir -p $(BROKEN) $(LOGS)
	@for view in $(notdir $(HANDOFF_VIEWS)); do ln -s $(abspath $(HANDOFF))/$$view $(BROKEN)/$$view; done
	@rm $(BROKEN)/$(DESIGN).lef $(BROKEN)/$(DESIGN)_fast.lib $(BROKEN)/$(DESIGN).sdc
	@sed 's/\bre_tlast\b/re_tlast_n/' $(HANDOFF)/$(DESIGN).lef > $(BROKEN)/$(DESIGN).lef
	@awk '/pin\("res_tready"\)/ { turn = 1 } turn && /direction : input/ { sub("input", "output"); turn = 0 } { print }' \
		$(HANDOFF)/$(DESIGN)_fast.lib > $(BROKEN)/$(DESIGN)_fast.lib
	@{ cat $(HANDOFF)/$(DESIGN).sdc; echo 'set_load 5 [get_ports res_tuser]'; } > $(BROKEN)/$(DESIGN).sdc
	@if $(call check_views,$(BROKEN),$(LOGS)/handoff_selftest.log); then \
		echo "handoff-selftest: the broken views were NOT caught"; exit 1; \
	fi
	@status=0; \
	if grep -q '^Traceback' $(LOGS)/handoff_selftest.log; then \
		echo "handoff-selftest: the read-back crashed on the broken views"; status=1; \
	fi; \
	for fault in 'ssba.lef lacks 1 ports of the netlist: re_tlast' 'ssba_fast.lib gives other directions to res_tready' \
		'constraints func: .*res_tuser'; do \
		if grep -E "FAULT .*$$fault" $(LOGS)/handoff_selftest.log; then echo "handoff-selftest: caught"; \
		else echo "handoff-selftest: NOT caught: $$fault"; status=1; fi; \
	done; \
	exit $$status

# MODEL ACCURACY
# Each port group's worst setup, hold and clock to output in the SS and FF
# models against the block's own timing on the same views and conditions,
# read by OpenSTA and by the router's timer, and the clock insertion delay.
# A report, with no limit.
ACCURACY ?= $(BUILD)/accuracy
MODEL_PERIOD ?= 941
PORT_TIMING_ENV = DESIGN=$(DESIGN) PERIOD=$(MODEL_PERIOD) WORK=$(ACCURACY) LIBS="$(call corner_libs,$(call kit_corner,$*))"

$(ACCURACY)/%_opensta.log: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_max.spef $(VIEWS)/$(DESIGN)_min.spef scripts/port_timing.tcl
	@mkdir -p $(@D)
	@echo "model-accuracy: block, $* corner, OpenSTA"
	@VIEW=block NETLIST=$< SPEF=$(VIEWS)/$(DESIGN)_$(call rc_corner,$*).spef $(PORT_TIMING_ENV) \
		sta -no_init -no_splash -exit scripts/port_timing.tcl > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	@mv $@.new $@

$(ACCURACY)/%_router.log: $(VIEW_ODB) $(VIEWS)/$(DESIGN)_max.spef $(VIEWS)/$(DESIGN)_min.spef scripts/port_timing.tcl
	@mkdir -p $(@D)
	@echo "model-accuracy: block, $* corner, the router's timer"
	@VIEW=block DATABASE=$< SPEF=$(VIEWS)/$(DESIGN)_$(call rc_corner,$*).spef $(PORT_TIMING_ENV) \
		$(call layout,scripts/port_timing.tcl) > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	@mv $@.new $@

$(ACCURACY)/%_model.log: $(VIEWS)/$(DESIGN)_%.lib scripts/port_timing.tcl
	@mkdir -p $(@D)
	@echo "model-accuracy: model $(notdir $<)"
	@VIEW=model MODEL=$< $(PORT_TIMING_ENV) sta -no_init -no_splash -exit scripts/port_timing.tcl > $@.new 2>&1 \
		|| { tail -n 20 $@.new; exit 1; }
	@mv $@.new $@

model-accuracy: $(foreach corner,slow fast,$(addprefix $(ACCURACY)/$(corner)_,opensta.log router.log model.log)) scripts/model_accuracy.py
	@python3 scripts/model_accuracy.py $(ACCURACY) --corner slow $(VIEWS)/$(DESIGN)_slow.lib \
		--corner fast $(VIEWS)/$(DESIGN)_fast.lib | tee $(LOGS)/model_accuracy.log

# MUTANT PROOFS
# Each patch in tests/cases/mutants/ is a survivor of the mutant check that
# changes no port in any bench run. A copy of the RTL with the patch is
# proved equal to the RTL after reset. The selftest takes a mutant that the
# bench catches and passes only when the proof finds the difference.
.PHONY: mutant-proofs mutant-proofs-selftest

MUTANT_PROOFS := $(BUILD)/mutant_proofs
MUTANT_PATCHES := $(sort $(wildcard tests/cases/mutants/*.patch))
MUTANT_SELFTEST_PATCH := tests/cases/mutants/selftest/reset_rst_port_stuck_1.patch

# $(call mutant_proof,PATCH,FOLDER) leaves the checker's exit code in FOLDER/status
define mutant_proof
	@rm -rf $(2)
	@mkdir -p $(2)/in $(2)/rtl
	@cp $(RTL) $(2)/rtl/
	@patch -s -p1 -d $(2) < $(1)
	@echo "mutant proof: $(1), log in $(2)/run.log"
	@$(call rtl_reference,$(2)/in/ref.v,$(RTL)) > $(2)/reference.log 2>&1 || { tail -n 20 $(2)/reference.log; exit 1; }
	@$(call rtl_gates,$(2)/in/mutant.gates.v,$(addprefix $(2)/,$(RTL))) > $(2)/mutant.log 2>&1 || { tail -n 20 $(2)/mutant.log; exit 1; }
	@$(call mutant_equivalence_job,$(2))
	@($(call equivalence,$(2))) > $(2)/run.log 2>&1 && echo 0 > $(2)/status || echo $$? > $(2)/status
endef

$(MUTANT_PROOFS)/%/status: tests/cases/mutants/%.patch $(RTL)
	$(call mutant_proof,$<,$(@D))

mutant-proofs: $(MUTANT_PATCHES:tests/cases/mutants/%.patch=$(MUTANT_PROOFS)/%/status)
	@status=0; \
	for file in $^; do \
		name=$$(basename $$(dirname $$file)); \
		code=$$(cat $$file); \
		if [ $$code = $(EQUIVALENT_EXIT) ]; then \
			echo "mutant-proofs: $$name: proved equal to the RTL"; \
		elif [ $$code = $(DIFFERENT_EXIT) ]; then \
			echo "mutant-proofs: $$name: differs from the RTL"; status=1; \
		else \
			echo "mutant-proofs: $$name: no proof (exit $$code)"; status=1; \
		fi; \
	done; \
	exit $$status

mutant-proofs-selftest: $(MUTANT_SELFTEST_PATCH) $(RTL)
	$(call mutant_proof,$<,$(MUTANT_PROOFS)/selftest)
	@code=$$(cat $(MUTANT_PROOFS)/selftest/status); \
	if [ $$code = $(DIFFERENT_EXIT) ]; then \
		echo "mutant-proofs-selftest: the reset held on every unit differs from the RTL: caught"; \
	else \
		echo "mutant-proofs-selftest: exit $$code, NOT caught"; exit 1; \
	fi

# MUTANT RELATIONS
# The equivalence checker pairs registers one to one and finds no relation
# for these mutants. A relation file beside a patch names the unit to cut
# both designs down to, the registers that the mutant may change and the
# conditions under which they must still agree. The model checker then proves
# by induction, from any power-up state common to both designs, with scan_en
# low and every other input free, that every other register gets the same
# next state, every output agrees and the conditions hold. A relation may
# start the proof inside a reset, which then holds rst_n low. The selftest
# searches 8 cycles of the whole block for an output that the selftest
# mutant changes, with no register shared. Its second run shares lane 0's
# multipliers, starts a reset with a stale segment start and must find
# product[0] differing in the third cycle, because the operands differ.
.PHONY: mutant-relations mutant-relations-selftest

MUTANT_RELATIONS := $(BUILD)/mutant_relations
RELATION_TIMEOUT_S = 600

# $(call relation_proof,PATCH,RELATION,FOLDER,OPTIONS) leaves proved,
# differs, broken, unclosed or open (no answer in time) in FOLDER/status
define relation_proof
	@rm -rf $(3)
	@mkdir -p $(3)/golden $(3)/mutant/rtl
	@cp $(RTL) $(3)/golden/
	@cp $(RTL) $(3)/mutant/rtl/
	@patch -s -p1 -d $(3)/mutant < $(1)
	@echo "relation proof: $(1), log in $(3)/run.log"
	@python3 scripts/mutant_miter.py --golden $(3)/golden --mutant $(3)/mutant/rtl --relation $(2) \
		--work $(3)/work --timeout $(RELATION_TIMEOUT_S) $(4) > $(3)/run.log 2>&1 || { tail -n 5 $(3)/run.log; exit 1; }
	@(cd $(3)/work && sby -f proof.sby) >> $(3)/run.log 2>&1 || true
	@if grep -q 'DONE (PASS' $(3)/run.log; then echo proved; \
	elif grep -q 'DONE (UNKNOWN' $(3)/run.log; then echo unclosed; \
	elif ! grep -q 'DONE (FAIL' $(3)/run.log; then echo open; \
	elif awk '/counterexample trace \[induction\]/ { stop = 1 } !stop && /failed assertion miter\.port_/ { found = 1 } END { exit !found }' $(3)/run.log; then echo differs; \
	else echo broken; fi > $(3)/status
endef

$(MUTANT_RELATIONS)/%/status: tests/cases/mutants/%.relation tests/cases/mutants/%.patch $(RTL) scripts/mutant_miter.py
	$(call relation_proof,tests/cases/mutants/$*.patch,$<,$(@D))

RELATION_FILES := $(sort $(wildcard tests/cases/mutants/*.relation))

mutant-relations: $(RELATION_FILES:tests/cases/mutants/%.relation=$(MUTANT_RELATIONS)/%/status)
	@status=0; \
	for patch in $(MUTANT_PATCHES); do \
		name=$$(basename $$patch .patch); \
		file=$(MUTANT_RELATIONS)/$$name/status; \
		if [ ! -f tests/cases/mutants/$$name.relation ]; then \
			echo "mutant-relations: $$name: no relation written, still a survivor"; status=1; \
		elif [ "$$(cat $$file)" = proved ]; then \
			echo "mutant-relations: $$name: proved equal to the RTL under its relation"; \
		elif [ "$$(cat $$file)" = differs ]; then \
			echo "mutant-relations: $$name: an output differs from the RTL"; status=1; \
		elif [ "$$(cat $$file)" = broken ]; then \
			echo "mutant-relations: $$name: the relation fails from a common start, no proof"; status=1; \
		elif [ "$$(cat $$file)" = unclosed ]; then \
			echo "mutant-relations: $$name: the induction does not close under the relation, no proof"; status=1; \
		else \
			echo "mutant-relations: $$name: no answer (time-out at $(RELATION_TIMEOUT_S) s or an error, see its run.log), no proof"; status=1; \
		fi; \
	done; \
	exit $$status

SHARE_SELFTEST_PATCH := tests/cases/mutants/lane0_seg_start_without_reset.patch
SHARE_SELFTEST_RELATION := tests/cases/mutants/selftest/lane0_right_apart.relation

mutant-relations-selftest: tests/cases/mutants/selftest/reset_rst_port_stuck_1.relation $(MUTANT_SELFTEST_PATCH) $(SHARE_SELFTEST_RELATION) $(SHARE_SELFTEST_PATCH) $(RTL) scripts/mutant_miter.py
	$(call relation_proof,$(MUTANT_SELFTEST_PATCH),$<,$(MUTANT_RELATIONS)/selftest,--bmc 8)
	@if [ "$$(cat $(MUTANT_RELATIONS)/selftest/status)" = differs ]; then \
		echo "mutant-relations-selftest: the reset held on every unit changes an output: caught"; \
	else \
		echo "mutant-relations-selftest: $$(cat $(MUTANT_RELATIONS)/selftest/status), NOT caught"; exit 1; \
	fi
	$(call relation_proof,$(SHARE_SELFTEST_PATCH),$(SHARE_SELFTEST_RELATION),$(MUTANT_RELATIONS)/selftest_share,--bmc 3)
	@folder=$(MUTANT_RELATIONS)/selftest_share; \
	label=$$(awk '$$2 == "product[0]" { print $$1 }' $$folder/work/labels.txt); \
	if [ "$$(cat $$folder/status)" = broken ] && [ -n "$$label" ] \
		&& grep -q "failed assertion miter\.$$label at .* step 2$$" $$folder/run.log; then \
		echo "mutant-relations-selftest: shared multipliers keep unequal operands apart: caught"; \
	else \
		echo "mutant-relations-selftest: shared multipliers: $$(cat $$folder/status), product[0] NOT caught"; exit 1; \
	fi
include eco/eco1.mk
include fast/fast.mk
include compact/compact.mk
