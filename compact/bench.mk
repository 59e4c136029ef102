# BENCH OF THE DERIVATIVE
# The derivative's SRAM model reports every enabled access at word 100 or
# above. Its selftest runs one bench test on the triply patched copy, which
# must pass, and on a faulty copy that reads word 100, which must pass with
# the check turned off and end with the model's message with it on.
.PHONY: compact-model-selftest

COMPACT_SRAM_MODEL := compact/fakeram7_128x64_model.sv
COMPACT_RANGE_FAULT := tests/cases/compact/read_word_100.patch
COMPACT_RANGE_TEST := lowlevel
COMPACT_RANGE_COPY := $(COMPACT_BUILD)/simulation/range_fault
COMPACT_RANGE_MESSAGE := beyond the 100 words that the store uses

# $(call compact_bench,RTL_DIR,PLUSARGS,LOG)
compact_bench = $(call simulate,ssba_tb,$(COMPACT_SRAM_MODEL) $(addprefix $(1)/,$(RTL)) $(COMPACT_SRC)/tb/ssba_tb.sv, \
	+test=$(COMPACT_RANGE_TEST) +cases=$(COMPACT_SRC)/tests/cases $(2)) > $(3) 2>&1

compact-model-selftest: $(COMPACT_SRC)/ready
	@mkdir -p $(COMPACT_LOGS)
	@log=$(COMPACT_LOGS)/model_selftest_patched.log; \
	if ! $(call compact_bench,$(COMPACT_SRC),,$$log) || ! tail -n 1 $$log | grep -q '^BENCH PASS$$' \
		|| grep -q '$(COMPACT_RANGE_MESSAGE)' $$log; then \
		tail -n 20 $$log; echo "compact-model-selftest: test=$(COMPACT_RANGE_TEST) does not pass on the patched RTL"; exit 1; \
	fi
	@rm -rf $(COMPACT_RANGE_COPY)
	@mkdir -p $(COMPACT_RANGE_COPY)/rtl
	@cp $(COMPACT_RTL) $(COMPACT_RANGE_COPY)/rtl/
	@patch -s -p1 -d $(COMPACT_RANGE_COPY) < $(COMPACT_RANGE_FAULT) \
		|| { echo "compact-model-selftest: $(COMPACT_RANGE_FAULT) does not apply"; exit 1; }
	@log=$(COMPACT_LOGS)/model_selftest_unchecked.log; \
	if ! $(call compact_bench,$(COMPACT_RANGE_COPY),+no_sram_range_check,$$log) \
		|| ! tail -n 1 $$log | grep -q '^BENCH PASS$$'; then \
		tail -n 20 $$log; echo "compact-model-selftest: the faulty copy fails the bench without the range check"; exit 1; \
	fi
	@log=$(COMPACT_LOGS)/model_selftest_checked.log; \
	if $(call compact_bench,$(COMPACT_RANGE_COPY),,$$log); then \
		echo "compact-model-selftest: the faulty copy was NOT caught"; exit 1; \
	elif grep -m 1 '$(COMPACT_RANGE_MESSAGE)' $$log; then \
		echo "compact-model-selftest: caught, $$(grep -c '$(COMPACT_RANGE_MESSAGE)' $$log) accesses reported"; \
	else \
		tail -n 20 $$log; echo "compact-model-selftest: the faulty copy failed without the range message"; exit 1; \
	fi
