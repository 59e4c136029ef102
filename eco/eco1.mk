# RECORD-NUMBER ECO (RELEASE 1.1)
# The frozen sources stay as release 1.0 left them. The ECO's patches go to
# a copy under ECO_BUILD, whose cases are generated there by its own model.
ECO := ssba_eco1
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/record_number_rtl.patch $(wildcard eco/record_number_test.patch)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_COPIED := $(RTL) $(sort $(wildcard tb/*.sv model/*.py))

.PHONY: eco-source eco-synth

eco-source: $(ECO_SRC)/ready
eco-synth: $(ECO_BUILD)/1_synth.v

# PATCHED COPY
$(ECO_BUILD)/src.stamp: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/ready: $(ECO_BUILD)/src.stamp
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -s -p1 -d $(ECO_SRC) < $$patch; done
	@if [ -f eco/record_number_test.patch ]; then \
		echo "eco: cases from the patched model"; \
		cd $(ECO_SRC) && python3 model/gen_cases.py tests/cases > /dev/null; \
	fi
	@touch $@

$(ECO_RTL): $(ECO_SRC)/ready

# SYNTHESIS OF THE PATCHED RTL
# The reference for sign-off's equiv and the source of the new registers'
# names. It is never placed: the ECO changes release-1's database instead.
$(ECO_BUILD)/1_synth.stamp: $(ECO_SRC)/ready FORCE
	$(call stamp,$(ECO_RTL) $(SDC) tools/synth.tcl,$(SYNTH_SETTINGS))

$(ECO_BUILD)/1_synth.v: RTL := $(ECO_RTL)
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.stamp
	@mkdir -p $(ECO_BUILD)/synth $(ECO_BUILD)/logs
	@rm -rf $(ECO_BUILD)/synth/stages
	@echo "synthesis: $(ECO), log in $(ECO_BUILD)/logs/1_synth.log"
	@$(call synthesize,$(ECO_BUILD)/synth) 2>&1 | tee $(ECO_BUILD)/logs/1_synth.log > /dev/null
	@cp $(ECO_BUILD)/synth/$(DESIGN).v $@

# LAYOUT ECO ON RELEASE-1
# Three sessions on release-1's final database: the netlist change and its
# placement into fill gaps, the route of the changed nets without timing
# views, and extraction with threshold repair of the ECO's own cells.
ECO_START := $(BUILD)/5_3_leakage.odb
ECO_LOGS := $(ECO_BUILD)/logs

.PHONY: eco-edit eco-route eco-timing eco-final

eco-edit: $(ECO_BUILD)/6_1_edit.odb
eco-route: $(ECO_BUILD)/6_2_route.odb
eco-timing: $(ECO_BUILD)/6_3_timing.odb
eco-final: $(addprefix $(ECO_BUILD)/final/$(DESIGN).,def gds v spef png)

# $(call run_eco,SCRIPT,IN,OUT,LOG)
define run_eco
	@mkdir -p $(ECO_LOGS)
	@echo "eco: $(1), log in $(4)"
	@IN=$(2) OUT=$(3) $(LAYOUT_ENV) $(call layout,$(1)) > $(4) 2>&1 || { tail -n 40 $(4); exit 1; }
	@grep '^eco: ' $(4) | grep -v '^eco: removed ' || true
endef

$(ECO_BUILD)/6_1_edit.stamp: $(ECO_START) FORCE
	$(call stamp,$< $(LAYOUT_COMMON) eco/record_number_edit.tcl,$(LAYOUT_SETTINGS))

$(ECO_BUILD)/6_1_edit.odb: $(ECO_BUILD)/6_1_edit.stamp
	$(call run_eco,eco/record_number_edit.tcl,$(ECO_START),$@,$(ECO_LOGS)/6_1_edit.log)

$(ECO_BUILD)/6_2_route.stamp: $(ECO_BUILD)/6_1_edit.odb FORCE
	$(call stamp,$< $(ECO_BUILD)/6_1_edit.nets $(LAYOUT_COMMON) eco/record_number_route.tcl,$(LAYOUT_SETTINGS))

$(ECO_BUILD)/6_2_route.odb: $(ECO_BUILD)/6_2_route.stamp
	@cp $(ECO_BUILD)/6_1_edit.nets $(ECO_BUILD)/6_2_route.nets
	$(call run_eco,eco/record_number_route.tcl,$(ECO_BUILD)/6_1_edit.odb,$@,$(ECO_LOGS)/6_2_route.log)

$(ECO_BUILD)/6_3_timing.stamp: $(ECO_BUILD)/6_2_route.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) eco/record_number_timing.tcl,$(LAYOUT_SETTINGS))

$(ECO_BUILD)/6_3_timing.odb: $(ECO_BUILD)/6_3_timing.stamp
	$(call run_eco,eco/record_number_timing.tcl,$(ECO_BUILD)/6_2_route.odb,$@,$(ECO_LOGS)/6_3_timing.log)

$(ECO_BUILD)/6_3_timing.def $(ECO_BUILD)/6_3_timing.v $(ECO_BUILD)/6_3_timing.spef: $(ECO_BUILD)/6_3_timing.odb

# FINAL VIEWS OF THE ECO
$(ECO_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).v $(ECO_BUILD)/final/$(DESIGN).spef: $(ECO_BUILD)/final/$(DESIGN).%: $(ECO_BUILD)/6_3_timing.odb
	@mkdir -p $(@D)
	@cp $(ECO_BUILD)/6_3_timing.$* $@

$(ECO_BUILD)/final/$(DESIGN).gds: $(ECO_BUILD)/final/$(DESIGN).def flow/gds.py
	@echo "gds: $@, log in $(ECO_LOGS)/6_gds.log"
	@klayout -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$< -rd top=$(DESIGN) -rd gds=$@ \
		> $(ECO_LOGS)/6_gds.log 2>&1 || { tail -n 40 $(ECO_LOGS)/6_gds.log; exit 1; }

$(ECO_BUILD)/final/$(DESIGN).png: $(ECO_BUILD)/final/$(DESIGN).def flow/picture.tcl
	@echo "picture: $@, log in $(ECO_LOGS)/6_picture.log"
	@QT_QPA_PLATFORM=offscreen IN=$< OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(ECO_LOGS)/6_picture.log 2>&1 || { tail -n 40 $(ECO_LOGS)/6_picture.log; exit 1; }

# BENCH OF THE PATCHED COPY
# Model checks and sign-off's source groups on the copy, and the wrap of
# the record number on its RTL from a forced start. The wrap selftest runs
# a copy whose counter stops at 65,535 and passes only when that fails.
.PHONY: eco-model-test eco-bench-signoff record-wrap record-wrap-selftest

eco-model-test: $(ECO_SRC)/ready
	cd $(ECO_SRC) && python3 -m pytest -q model/test_model.py

eco-bench-signoff: $(ECO_SRC)/ready
	signoff run signoff/$(ECO).toml -j 2 --only lock,design,bench

WRAP_CASES := +cases=$(ECO_SRC)/tests/cases

# $(call record_wrap,RTL_FILES,LOG)
record_wrap = $(call simulate,ssba_record_wrap_tb,$(SRAM_MODEL) $(1) $(ECO_SRC)/tb/ssba_record_wrap_tb.sv,$(WRAP_CASES)) > $(2) 2>&1

record-wrap: $(ECO_SRC)/ready
	@mkdir -p $(ECO_LOGS)
	@$(call record_wrap,$(ECO_RTL),$(ECO_LOGS)/record_wrap.log) && status=0 || status=$$?; \
	grep '^wrap: ' $(ECO_LOGS)/record_wrap.log || tail -n 20 $(ECO_LOGS)/record_wrap.log; \
	[ $$status = 0 ] && grep -q '^wrap: PASS' $(ECO_LOGS)/record_wrap.log

SATURATING := $(ECO_BUILD)/simulation/wrap_selftest/ssba_report.sv

record-wrap-selftest: $(ECO_SRC)/ready
	@mkdir -p $(dir $(SATURATING)) $(ECO_LOGS)
	@sed "s/record_number + 16'd1;/record_number + 16'(record_number != 16'hffff);/" $(ECO_SRC)/rtl/ssba_report.sv > $(SATURATING)
	@[ "$$(diff $(ECO_SRC)/rtl/ssba_report.sv $(SATURATING) | grep -c '^>')" = 1 ] \
		|| { echo "record-wrap-selftest: the saturating copy is not one line away from the RTL"; exit 1; }
	@log=$(ECO_LOGS)/record_wrap_selftest.log; \
	if $(call record_wrap,$(filter-out %/ssba_report.sv,$(ECO_RTL)) $(SATURATING),$$log); then \
		echo "record-wrap-selftest: a counter that stops at 65,535 was NOT caught"; exit 1; \
	elif grep -q '^wrap: FAIL' $$log; then \
		grep '^wrap: FAIL' $$log; echo "record-wrap-selftest: caught"; \
	else \
		tail -n 20 $$log; echo "record-wrap-selftest: the run ended without a verdict"; exit 1; \
	fi

# RECORD-NUMBER CASES ON FAULTY COPIES
# Each patch in tests/cases/record_number/ breaks the patched RTL in a way
# that release 2.1's cases pass, and is paired here with the case that must
# catch it. The selftest passes only when that case passes on the patched
# RTL and every faulty copy ends it with BENCH FAIL. A run without a verdict
# is an error.
.PHONY: record-cases-selftest

RECORD_FAULTS := tests/cases/record_number
RECORD_CASE_FAULTS := $(RECORD_FAULTS)/restart_at_one_after_odd_count.patch:reset_pass \
	$(RECORD_FAULTS)/count_on_take_while_last_beat_waits.patch:full \
	$(RECORD_FAULTS)/report_port_reset_from_pin.patch:reset_record
RECORD_CASE_COPIES := $(ECO_BUILD)/simulation/record_cases

# $(call record_case,RTL_DIR,TEST,LOG) prints the run's verdict line. The
# arguments may be shell variables.
record_case = $(call simulate,ssba_tb,$(SRAM_MODEL) $(addprefix $(1)/,$(RTL)) $(ECO_SRC)/tb/ssba_tb.sv,+test=$(2) \
	+cases=$(ECO_SRC)/tests/cases) > $(3) 2>&1; grep -E '^BENCH (PASS|FAIL)$$' $(3) | tail -n 1 || true

record-cases-selftest: $(ECO_SRC)/ready
	@mkdir -p $(ECO_LOGS)
	@status=0; \
	for pair in $(RECORD_CASE_FAULTS); do \
		patch=$${pair%:*}; run=$${pair##*:}; name=$$(basename $$patch .patch); \
		copy=$(RECORD_CASE_COPIES)/$$name; log=$(ECO_LOGS)/record_cases_$$name.log; \
		verdict=$$($(call record_case,$(ECO_SRC),$$run,$(ECO_LOGS)/record_cases_$$run.log)); \
		if [ "$$verdict" != "BENCH PASS" ]; then \
			tail -n 20 $(ECO_LOGS)/record_cases_$$run.log; \
			echo "record-cases-selftest: test=$$run does not pass on the patched RTL"; status=1; continue; \
		fi; \
		rm -rf $$copy; mkdir -p $$copy/rtl; cp $(ECO_RTL) $$copy/rtl/; \
		if ! patch -s -p1 -d $$copy < $$patch; then \
			echo "record-cases-selftest: $$name: the patch does not apply"; status=1; continue; \
		fi; \
		verdict=$$($(call record_case,$$copy,$$run,$$log)); \
		if [ "$$verdict" = "BENCH FAIL" ]; then \
			grep -m 1 '^ERROR' $$log || true; echo "record-cases-selftest: $$name: caught by test=$$run"; \
		elif [ "$$verdict" = "BENCH PASS" ]; then \
			echo "record-cases-selftest: $$name: NOT caught by test=$$run"; status=1; \
		else \
			tail -n 20 $$log; echo "record-cases-selftest: $$name: test=$$run ended without a verdict"; status=1; \
		fi; \
	done; \
	exit $$status

# OWN CHECKS OF THE ECO
# The release's checks on the ECO's netlist and layout, with the patched
# RTL for the reset simulation. One chain runs 16 flops longer, which the
# floorplan check is told; its selftest shows the same chains fail without.
ECO_NETLIST := $(ECO_BUILD)/final/$(DESIGN).v
ECO_DEF := $(ECO_BUILD)/final/$(DESIGN).def
ECO_CHECK_VARS = LOGS=$(ECO_LOGS) SIMULATION=$(ECO_BUILD)/simulation RESET_RTL="$(ECO_RTL)" \
	SCAN_NETLIST=$(ECO_NETLIST) RESET_NETLIST=$(ECO_NETLIST) VT_INPUT=$(ECO_DEF) INSERTION_INPUT=$(ECO_BUILD)/6_3_timing.odb
ECO_CHAIN_FLOPS := 16

.PHONY: eco-own-checks eco-floorplan-check eco-report

eco-own-checks: $(ECO_NETLIST) $(ECO_DEF) $(ECO_BUILD)/6_3_timing.odb $(ECO_SRC)/ready
	$(MAKE) --no-print-directory scan-sim scan-sim-selftest reset-sim reset-sim-netlist reset-sim-selftest \
		vt-mix vt-mix-selftest insertion insertion-selftest $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory eco-floorplan-check record-wrap record-wrap-selftest record-cases-selftest
	python3 scripts/clock_layers.py $(ECO_DEF)

eco-floorplan-check: $(ECO_DEF) $(ECO_BUILD)/1_synth.v
	python3 scripts/check_floorplan.py --def $(ECO_DEF) --netlist $(ECO_BUILD)/1_synth.v --added-flops $(ECO_CHAIN_FLOPS)
	@if python3 scripts/check_floorplan.py --def $(ECO_DEF) --netlist $(ECO_BUILD)/1_synth.v > $(ECO_LOGS)/floorplan_selftest.log; then \
		echo "eco-floorplan-check: the longer chain was NOT caught without its allowance"; exit 1; \
	elif grep '^FAIL: chains: unbalanced' $(ECO_LOGS)/floorplan_selftest.log; then \
		echo "eco-floorplan-check: caught without its allowance"; \
	else \
		cat $(ECO_LOGS)/floorplan_selftest.log; echo "eco-floorplan-check: the selftest failed for another reason"; exit 1; \
	fi

# Before and after: release-1 with its own parasitics, the ECO with its own
eco-report: $(ECO_BUILD)/reports/eco_before.tsv $(ECO_BUILD)/reports/eco_after.tsv
	@echo "eco-report: release-1"; cat $(ECO_BUILD)/reports/eco_before.tsv
	@echo "eco-report: the ECO"; cat $(ECO_BUILD)/reports/eco_after.tsv

$(ECO_BUILD)/reports/eco_before.tsv: $(ECO_START) eco/record_number_report.tcl
	@mkdir -p $(@D) $(ECO_LOGS)
	@IN=$< SPEF=$(BUILD)/5_3_leakage.spef OUT=$@ $(LAYOUT_ENV) $(call layout,eco/record_number_report.tcl) \
		> $(ECO_LOGS)/eco_report_before.log 2>&1 || { tail -n 20 $(ECO_LOGS)/eco_report_before.log; exit 1; }

$(ECO_BUILD)/reports/eco_after.tsv: $(ECO_BUILD)/6_3_timing.odb eco/record_number_report.tcl
	@mkdir -p $(@D) $(ECO_LOGS)
	@IN=$< SPEF=$(ECO_BUILD)/6_3_timing.spef OUT=$@ $(LAYOUT_ENV) $(call layout,eco/record_number_report.tcl) \
		> $(ECO_LOGS)/eco_report_after.log 2>&1 || { tail -n 20 $(ECO_LOGS)/eco_report_after.log; exit 1; }

# EQUIVALENCE OF THE ECO
# The ECO's netlist against the patched RTL. The target has no file
# prerequisites, so that the patched RTL reaches no stamp of release-1.
.PHONY: eco-equiv

eco-equiv: RTL := $(ECO_RTL)
eco-equiv:
	@test -s $(ECO_NETLIST) || { echo "eco-equiv: $(ECO_NETLIST) is missing (make eco-final)"; exit 1; }
	$(call equivalence_check,$(ECO_NETLIST),$(ECO_BUILD)/equivalence,$(ECO_BUILD)/synth/stages,$(ECO_LOGS)/equivalence.log)

# HAND-OFF VIEWS OF THE ECO
# The release's view rules, pointed at the ECO's layout and folders.
ECO_VIEW_VARS = VIEW_ODB=$(ECO_BUILD)/6_3_timing.odb VIEWS=$(ECO_BUILD)/final HANDOFF=$(ECO_BUILD)/handoff \
	BROKEN=$(ECO_BUILD)/handoff_broken ACCURACY=$(ECO_BUILD)/accuracy LOGS=$(ECO_LOGS) ECO_VIEWS=1

.PHONY: eco-handoff eco-handoff-selftest eco-model-accuracy

eco-handoff eco-handoff-selftest eco-model-accuracy: eco-%: $(ECO_BUILD)/6_3_timing.odb eco-final
	$(MAKE) --no-print-directory $* $(ECO_VIEW_VARS)

ifndef ECO_VIEWS
handoff: eco-handoff
handoff-selftest: eco-handoff-selftest
model-accuracy: eco-model-accuracy
endif

# SIGN-OFF OF THE ECO
.PHONY: eco-signoff

eco-signoff: $(ECO_BUILD)/1_synth.v $(ECO_DEF) $(ECO_BUILD)/final/$(DESIGN).gds $(ECO_NETLIST) $(ECO_SRC)/ready
	@signoff run signoff/$(ECO).toml $(SIGNOFF_ARGS) && status=0 || status=$$?; \
	$(MAKE) --no-print-directory eco-own-checks eco-report || status=1; \
	exit $$status
