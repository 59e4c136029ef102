# SYNTHESIS
# $(call synthesize,OUTPUT_FOLDER)
synthesize = SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC) SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_DIR=$(1) SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	gatesyn tools/synth.tcl

SYNTH_SETTINGS = $(DESIGN) $(SS_LIBS)

# LAYOUT
# $(call layout,SCRIPT) with the stage's files in the environment
layout = laypnr -threads $(THREADS) -no_init -no_splash -exit $(1)

# $(call layout_checked,SCRIPT,RECORD): the checks that the script names
# with check_run decide the exit code, and RECORD keeps their results.
layout_checked = laypnr --run-record $(2) -threads $(THREADS) -no_init -no_splash -exit $(1)

# EQUIVALENCE
# $(call reference,OUTPUT) writes the RTL as the golden design, scan outputs off.
reference = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	--findings $(1).found -o $(1) $(RTL)

# $(call equivalence_job,FOLDER) with the inputs in FOLDER/in
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; \
	} > $(1)/job.yaml
endef

EQUIVALENCE_WALL_S = 1800

# The checker refuses inputs reached through a symbolic link or lying in its
# own folder, so it runs in the real folder with its inputs one level down.
equivalence = cd "$$(realpath $(1))" && eqcheck --config job.yaml

# MUTANT PROOFS
# A mutant of the RTL against the RTL, both read as RTL. The golden is the
# word-level reference; the mutant goes through the front end of synthesis
# to generic gates and stops before logic optimisation, because the checker
# reads word cells in the golden alone. Both start from the same power-up
# state and are compared after the reset.
# $(call rtl_reference,OUTPUT,FILES)
rtl_reference = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SS_LIBS)) --findings $(1).found -o $(1) $(2)

# $(call rtl_gates,OUTPUT,FILES)
rtl_gates = gatesyn --top $(DESIGN) $(addprefix --lib ,$(SS_LIBS)) --threads $(THREADS) --same-polarity \
	--dump blast=$(1) --stop-after blast -o $(1).unused $(2)

# $(call mutant_equivalence_job,FOLDER) with in/ref.v and in/mutant.gates.v
define mutant_equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/mutant.gates.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS)))]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: coupled"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_PROOF_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; \
	} > $(1)/job.yaml
endef

MUTANT_PROOF_WALL_S = 600

# Exit codes of the equivalence checker: proved, and a difference found.
# Any other code is no answer.
EQUIVALENT_EXIT = 0
DIFFERENT_EXIT = 1

# CI LOG CHECKS
# Constraints that name nothing, in the synthesis and layout logs
UNMATCHED_SDC = SDC-002.*nothing is named|STA-03[0-9][0-9]\].* not found

# Lines of the placed design's check, as the record ends
CHECK_FAULTS = ^Check [a-z_]+: (fail|not checked)|^macros: |The run ends: (fail|not checked)

# SIMULATION
# $(call simulate,TOP,FILES,PLUSARGS) compiles and runs a bench in four
# states. The kit's cell models are libraries with their specify blocks off,
# so a netlist runs with zero delay and the RTL finds its clock gate cell.
simulate = poppy sim --top $(1) --timescale 1ns/1ps --threads $(THREADS) -nospecify \
	$(addprefix -v ,$(CELL_MODELS)) $(2) $(3)
