# ==========================================================================
# timing.mk  Hold table and clock report
# ==========================================================================

DATABASE     ?= $(FLOW)/final.odb
TIMING       ?= build/timing
TIMING_BAD   := tests/cases/timing_bad
SIGNOFF_SPEF ?=
SPEF_OPTION  := $(if $(SIGNOFF_SPEF),--signoff-parasitics $(SIGNOFF_SPEF))

.PHONY: hold-table clock-report test-hold-table-bad test-clock-report-bad

hold-table:
	python3 scripts/timing_tables.py hold --database $(DATABASE) --out $(TIMING)/hold $(SPEF_OPTION)

clock-report:
	python3 scripts/timing_tables.py clock --database $(DATABASE) --out $(TIMING)/clock $(SPEF_OPTION)

# The hold table must fail once every hold buffer is removed.
test-hold-table-bad:
	@mkdir -p $(TIMING)/bad
	BAD_KIND=hold BAD_DATABASE=$(DATABASE) BAD_LAYOUT=$(TIMING)/bad/hold_bad.odb \
	  $(OPENROAD) $(TIMING_BAD)/make_bad.tcl > $(TIMING)/bad/make_hold_bad.log 2>&1
	python3 scripts/timing_tables.py hold --database $(TIMING)/bad/hold_bad.odb --out $(TIMING)/bad/hold \
	  --parasitics placement > $(TIMING)/bad/hold_table.log 2>&1; test $$? -ne 0
	grep '^FAIL  .* hold slack -[0-9.]* ns' $(TIMING)/bad/hold_table.log \
	  | grep -qF -f $(TIMING)/bad/hold_bad.endpoints
	@echo "test-hold-table-bad: the hold table failed without its hold buffers"

# The clock report must fail on one register clocked 2 ns late, on a clock
# slew limit that no tree meets, and on a leaf buffer too weak for its sinks.
test-clock-report-bad:
	@mkdir -p $(TIMING)/bad
	BAD_KIND=skew BAD_DATABASE=$(DATABASE) BAD_LAYOUT=$(TIMING)/bad/skew_bad.odb \
	  $(OPENROAD) $(TIMING_BAD)/make_bad.tcl > $(TIMING)/bad/make_skew_bad.log 2>&1
	python3 scripts/timing_tables.py clock --database $(TIMING)/bad/skew_bad.odb --out $(TIMING)/bad/skew \
	  --parasitics placement > $(TIMING)/bad/clock_report.log 2>&1; test $$? -ne 0
	grep '^FAIL  func fast: clk_adc registers skew' $(TIMING)/bad/clock_report.log \
	  | grep -qF "$$(cat $(TIMING)/bad/skew_bad.register)/CLK"
	sed '$$a set_max_transition 0.05 -clock_path [all_clocks]' sdc/ddc_func.sdc > $(TIMING)/bad/slew_func.sdc
	python3 scripts/timing_tables.py clock --database $(DATABASE) --out $(TIMING)/bad/slew \
	  --sdc-func $(TIMING)/bad/slew_func.sdc > $(TIMING)/bad/clock_slew.log 2>&1; test $$? -ne 0
	grep -q '^FAIL  func fast: clk_adc clock slew .* over 50 ps (the SDC limit)' $(TIMING)/bad/clock_slew.log
	BAD_KIND=slew BAD_DATABASE=$(DATABASE) BAD_LAYOUT=$(TIMING)/bad/slew_bad.odb \
	  $(OPENROAD) $(TIMING_BAD)/make_bad.tcl > $(TIMING)/bad/make_slew_bad.log 2>&1
	python3 scripts/timing_tables.py clock --database $(TIMING)/bad/slew_bad.odb --out $(TIMING)/bad/leaf \
	  $(or $(SPEF_OPTION),--parasitics placement) > $(TIMING)/bad/clock_leaf.log 2>&1; test $$? -ne 0
	grep '^FAIL  func typ: clk_[a-z]* clock slew .* (the bar) at .* (register)$$' $(TIMING)/bad/clock_leaf.log \
	  | grep -qF -f $(TIMING)/bad/slew_bad.sinks
	@echo "test-clock-report-bad: the clock report failed on the delayed register, a clock slew limit and a weak leaf buffer"
