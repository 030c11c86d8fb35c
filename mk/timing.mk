# ==========================================================================
# timing.mk  Hold table, clock report and estimate correlation
# ==========================================================================

DATABASE     ?= $(FLOW)/final.odb
TIMING       ?= build/timing
TIMING_BAD   := tests/cases/timing_bad
SIGNOFF_SPEF ?=
SPEF_OPTION  := $(if $(SIGNOFF_SPEF),--signoff-parasitics $(SIGNOFF_SPEF))
# PARASITICS=global_route judges a placed database's trees on global routes
# (as make clock-report DATABASE=build/flow/cts.odb PARASITICS=global_route).
PARASITICS   ?=
WIRE_OPTION  := $(if $(PARASITICS),--parasitics $(PARASITICS))

.PHONY: hold-table clock-report correlate test-hold-table-bad test-clock-report-bad test-correlate-bad

hold-table:
	python3 scripts/timing_tables.py hold --database $(DATABASE) --out $(TIMING)/hold $(SPEF_OPTION) $(WIRE_OPTION)

clock-report:
	python3 scripts/timing_tables.py clock --database $(DATABASE) --out $(TIMING)/clock $(SPEF_OPTION) $(WIRE_OPTION)

# The worst setup paths at slow and hold paths at fast, timed with sign-off's
# SPEF and with both estimates, and the wire values fitted to the SPEF
CORRELATE      := $(TIMING)/correlate
CORRELATE_SPEF := $(or $(SIGNOFF_SPEF),build/signoff/ddc/parasitics)

correlate:
	python3 scripts/correlate.py --database $(DATABASE) --signoff-parasitics $(CORRELATE_SPEF) --out $(CORRELATE)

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
	# The bad SDC sources the committed one from where it lies, since the
	# 150 MHz grade's SDC finds its periods from its own folder.
	printf 'source %s\nset_max_transition 0.05 -clock_path [all_clocks]\n' $(abspath sdc/ddc_func.sdc) \
	  > $(TIMING)/bad/slew_func.sdc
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

# The comparison must fail without the slow SPEF, with one net taken out of
# it, and on a table from make correlate that lacks its global-route rows.
test-correlate-bad:
	@rm -rf $(TIMING)/bad/correlate && mkdir -p $(TIMING)/bad/correlate/no_slow $(TIMING)/bad/correlate/short
	ln -s $(abspath $(CORRELATE_SPEF))/typ_1p20V_25C.spef $(abspath $(CORRELATE_SPEF))/fast_1p32V_m40C.spef \
	  $(TIMING)/bad/correlate/no_slow/
	python3 scripts/correlate.py --database $(DATABASE) --signoff-parasitics $(TIMING)/bad/correlate/no_slow \
	  --out $(TIMING)/bad/correlate/no_slow > $(TIMING)/bad/correlate/no_slow.log 2>&1; test $$? -ne 0
	grep -q '^FAIL  correlate: setup session failed' $(TIMING)/bad/correlate/no_slow.log
	ln -s $(abspath $(CORRELATE_SPEF))/typ_1p20V_25C.spef $(abspath $(CORRELATE_SPEF))/fast_1p32V_m40C.spef \
	  $(TIMING)/bad/correlate/short/
	awk '/^\*D_NET/ { nets++ } nets == 1 && /^\*D_NET/, nets == 1 && /^\*END/ { next } { print }' \
	  $(CORRELATE_SPEF)/slow_1p08V_125C.spef > $(TIMING)/bad/correlate/short/slow_1p08V_125C.spef
	python3 scripts/correlate.py --database $(DATABASE) --signoff-parasitics $(TIMING)/bad/correlate/short \
	  --out $(TIMING)/bad/correlate/short > $(TIMING)/bad/correlate/short.log 2>&1; test $$? -ne 0
	grep -q 'loaded nets lack parasitics' $(TIMING)/bad/correlate/short.log
	mkdir -p $(TIMING)/bad/correlate/table
	grep -v ',global,' $(CORRELATE)/paths_setup.csv > $(TIMING)/bad/correlate/table/paths_setup.csv
	python3 scripts/correlate.py --signoff-parasitics $(CORRELATE_SPEF) --out $(TIMING)/bad/correlate/table \
	  --tables-only > $(TIMING)/bad/correlate/table.log 2>&1; test $$? -ne 0
	grep -q '^FAIL  correlate: .*paths_setup.csv: section global has 0 of 100 paths' $(TIMING)/bad/correlate/table.log
	@echo "test-correlate-bad: the comparison failed without the slow SPEF, with a net missing and without a section"

# Setup endpoints by class, from sign-off's parasitics and checked against
# its report (make g150-classes and g150-trial use the same table).
SETUP_REPORT ?= build/signoff/ddc/report.json
SETUP_SDC    ?= sdc

.PHONY: setup-classes test-setup-classes-bad

setup-classes:
	python3 scripts/timing_tables.py setup --database $(DATABASE) --out $(TIMING)/setup $(SPEF_OPTION) \
	  --signoff-report $(SETUP_REPORT) --sdc-func $(SETUP_SDC)/ddc_func.sdc --sdc-shift $(SETUP_SDC)/ddc_shift.sdc

# The table must fail on a report that counts one more failing endpoint
# than the sessions find, and on a slow SPEF that lacks a net.
test-setup-classes-bad:
	@rm -rf $(TIMING)/bad/setup && mkdir -p $(TIMING)/bad/setup/short
	python3 $(TIMING_BAD)/add_setup_miss.py $(SETUP_REPORT) $(TIMING)/bad/setup/report.json
	python3 scripts/timing_tables.py setup --database $(DATABASE) --out $(TIMING)/bad/setup/count $(SPEF_OPTION) \
	  --signoff-report $(TIMING)/bad/setup/report.json --sdc-func $(SETUP_SDC)/ddc_func.sdc \
	  --sdc-shift $(SETUP_SDC)/ddc_shift.sdc > $(TIMING)/bad/setup/count.log 2>&1; test $$? -ne 0
	grep -q '^FAIL  func slow: [0-9]* endpoints under 0 here, [0-9]* in sign-off.s report' $(TIMING)/bad/setup/count.log
	ln -s $(abspath $(SIGNOFF_SPEF))/typ_1p20V_25C.spef $(abspath $(SIGNOFF_SPEF))/fast_1p32V_m40C.spef \
	  $(TIMING)/bad/setup/short/
	awk '/^\*D_NET/ { nets++ } nets == 1 && /^\*D_NET/, nets == 1 && /^\*END/ { next } { print }' \
	  $(SIGNOFF_SPEF)/slow_1p08V_125C.spef > $(TIMING)/bad/setup/short/slow_1p08V_125C.spef
	python3 scripts/timing_tables.py setup --database $(DATABASE) --out $(TIMING)/bad/setup/spef \
	  --signoff-parasitics $(TIMING)/bad/setup/short --sdc-func $(SETUP_SDC)/ddc_func.sdc \
	  --sdc-shift $(SETUP_SDC)/ddc_shift.sdc > $(TIMING)/bad/setup/spef.log 2>&1; test $$? -ne 0
	grep -q '^FAIL  func slow: no setup report, .*loaded nets lack parasitics' $(TIMING)/bad/setup/spef.log
	@echo "test-setup-classes-bad: the table failed on a miscounted report and on a short SPEF"
