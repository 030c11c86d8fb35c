# ==========================================================================
# views.mk  Hand-off views of the block and their read-back
# ==========================================================================

VIEWS_LOGS    := $(VIEWS_DIR)/logs
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_CHECK   := $(VIEWS_DIR)/check
VIEWS_BAD     := tests/cases/views_bad
VIEWS_MODES   := func shift
VIEWS_STA     := sta -no_splash -exit

# Sign-off's report of the same database, printed beside the slacks
SIGNOFF_REPORT ?=

VIEWS_FILES   := $(VIEWS_DIR)/ddc.gds $(VIEWS_DIR)/ddc.lef $(VIEWS_DIR)/ddc.v $(VIEWS_DIR)/ddc_pg.v \
                 $(foreach corner,$(CORNERS),$(VIEWS_DIR)/ddc_$(corner).spef $(VIEWS_DIR)/ddc_$(corner).lib) \
                 $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/ddc_$(mode).sdc)
VIEWS_TIMING  := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(CORNERS), \
                   $(VIEWS_CHECK)/timing_views_$(mode)_$(corner).log $(VIEWS_CHECK)/timing_database_$(mode)_$(corner).log))
VIEWS_BUDGETS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(CORNERS),$(VIEWS_LOGS)/budget_$(mode)_$(corner).log))
VIEWS_MODELS  := $(foreach corner,$(CORNERS),$(VIEWS_CHECK)/liberty_$(corner).log)

# Runs a step with its log under the views folder; on failure the log's end is shown.
define views_run
	@mkdir -p $(VIEWS_LOGS)
	@if FLOW_DIR=$(FLOW) VIEWS_DIR=$(VIEWS_DIR) VIEWS_INPUT=$(LAYOUT_DB) $(1) > $(VIEWS_LOGS)/$(2).log 2>&1; then \
	  echo "views: $(2)"; \
	else \
	  tail -30 $(VIEWS_LOGS)/$(2).log; echo "views: $(2) failed, see $(VIEWS_LOGS)/$(2).log"; exit 1; \
	fi
endef

.PHONY: views views-check test-views-bad

views: views-check $(VIEWS_DIR)/hold_table.txt

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# The hold table of the same database. Hold misses are its content, not a
# failure to build it: any other failure, or no table, fails the view.
$(VIEWS_DIR)/hold_table.txt: $(LAYOUT_DB) scripts/timing_tables.py scripts/hold_table.tcl
	@mkdir -p $(VIEWS_LOGS)
	python3 scripts/timing_tables.py hold --database $(LAYOUT_DB) --out $(VIEWS_WORK)/hold $(SPEF_OPTION) \
	  > $(VIEWS_LOGS)/hold_table.log 2>&1 || { test -f $(VIEWS_WORK)/hold/hold_table.txt && \
	  ! grep '^FAIL' $(VIEWS_WORK)/hold/hold_table.txt | grep -v ' hold slack -[0-9.]* ns in '; }
	cp $(VIEWS_WORK)/hold/hold_table.txt $@

$(VIEWS_DIR)/ddc.gds: $(LAYOUT_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/ddc.lef $(VIEWS_DIR)/ddc.v $(VIEWS_DIR)/ddc_pg.v &: $(LAYOUT_DB) flow/views.tcl $(SETTINGS)
	$(call views_run,VIEWS_STEP=abstract $(OPENROAD) flow/views.tcl,abstract)

# Each corner's SPEF and timing model in a session with that corner alone
$(VIEWS_DIR)/ddc_%.spef $(VIEWS_DIR)/ddc_%.lib: $(LAYOUT_DB) flow/views.tcl sdc/ddc_views.sdc sdc/ddc_func.sdc $(SETTINGS)
	$(call views_run,VIEWS_STEP=corner VIEWS_CORNER=$* $(OPENROAD) flow/views.tcl,corner_$*)

# The committed SDC's budgets resolved at each corner, then one SDC per mode
$(VIEWS_WORK)/func_%.tsv: $(VIEWS_DIR)/ddc_%.spef flow/views.tcl sdc/ddc_func.sdc
	$(call views_run,VIEWS_STEP=budget VIEWS_MODE=func VIEWS_CORNER=$* $(OPENROAD) flow/views.tcl,budget_func_$*)

$(VIEWS_WORK)/shift_%.tsv: $(VIEWS_DIR)/ddc_%.spef flow/views.tcl sdc/ddc_shift.sdc
	$(call views_run,VIEWS_STEP=budget VIEWS_MODE=shift VIEWS_CORNER=$* $(OPENROAD) flow/views.tcl,budget_shift_$*)

$(VIEWS_DIR)/ddc_func.sdc: $(foreach corner,$(CORNERS),$(VIEWS_WORK)/func_$(corner).tsv) scripts/views_sdc.py
	python3 scripts/views_sdc.py --mode func --work $(VIEWS_WORK) --source sdc/ddc_func.sdc --out $@

$(VIEWS_DIR)/ddc_shift.sdc: $(foreach corner,$(CORNERS),$(VIEWS_WORK)/shift_$(corner).tsv) scripts/views_sdc.py
	python3 scripts/views_sdc.py --mode shift --work $(VIEWS_WORK) --source sdc/ddc_shift.sdc --out $@

# --------------------------------------------------------------------------
# Read-back
# --------------------------------------------------------------------------

# OpenSTA on the netlist view, OpenROAD on the database, with the same SPEF and SDC
$(VIEWS_CHECK)/timing_views_%.log: $(VIEWS_FILES) scripts/views_timing.tcl
	@mkdir -p $(VIEWS_CHECK)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(VIEWS_STA) scripts/views_timing.tcl > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

$(VIEWS_CHECK)/timing_database_%.log: $(VIEWS_FILES) scripts/views_timing.tcl
	@mkdir -p $(VIEWS_CHECK)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
	  CHECK_LAYOUT=$(LAYOUT_DB) $(OPENROAD) scripts/views_timing.tcl > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

# The timing model's arcs, and the baseband interface timed through it
$(VIEWS_CHECK)/liberty_%.log: $(VIEWS_DIR)/ddc_%.lib $(VIEWS_DIR)/ddc.v scripts/views_liberty.tcl $(DESIGN)
	@mkdir -p $(VIEWS_CHECK)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* VIEWS_DESIGN=$(DESIGN) $(VIEWS_STA) scripts/views_liberty.tcl \
	  > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

views-check: $(VIEWS_FILES) $(VIEWS_TIMING) $(VIEWS_MODELS)
	@mkdir -p $(VIEWS_CHECK)
	CHECK_LAYOUT=$(LAYOUT_DB) CHECK_LEF=$(VIEWS_DIR)/ddc.lef CHECK_FACTS=$(VIEWS_CHECK)/facts.tsv \
	  $(OPENROAD) scripts/views_lef.tcl > $(VIEWS_CHECK)/lef.log 2>&1 || { cat $(VIEWS_CHECK)/lef.log; exit 1; }
	grep '^PASS\|^MISS\|^views_lef' $(VIEWS_CHECK)/lef.log
	$(PYTHON) scripts/views_gds.py $(VIEWS_DIR)/ddc.gds --facts $(VIEWS_CHECK)/facts.tsv
	grep -h '^PASS\|^MISS' $(VIEWS_MODELS)
	python3 scripts/views_compare.py $(VIEWS_TIMING) $(VIEWS_MODELS) $(VIEWS_BUDGETS) \
	  $(if $(SIGNOFF_REPORT),--signoff $(SIGNOFF_REPORT))

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

# Each read-back must fail once: on an abstract with a pin on TopMetal2, a
# stream with a TopMetal2 shape, a timing model without the bb_valid arc,
# the netlist view timed at the slow corner with the typical SPEF, and the
# typical model timed against the slow database.
test-views-bad: $(VIEWS_FILES) $(VIEWS_CHECK)/timing_views_func_slow.log $(VIEWS_CHECK)/timing_database_func_slow.log
	@mkdir -p $(VIEWS_CHECK)/bad
	python3 $(VIEWS_BAD)/produce.py lef $(VIEWS_DIR)/ddc.lef $(VIEWS_CHECK)/bad/ddc.lef --pin 'adc_data[0]'
	CHECK_LAYOUT=$(LAYOUT_DB) CHECK_LEF=$(VIEWS_CHECK)/bad/ddc.lef CHECK_FACTS=$(VIEWS_CHECK)/bad/facts.tsv \
	  $(OPENROAD) scripts/views_lef.tcl > $(VIEWS_CHECK)/bad/lef.log 2>&1; test $$? -ne 0
	grep -q '^MISS  pins         adc_data\[0\]: SIGNAL TopMetal2 ' $(VIEWS_CHECK)/bad/lef.log
	grep -q '^MISS  chip         1 shapes on TopMetal2$$' $(VIEWS_CHECK)/bad/lef.log
	$(PYTHON) $(VIEWS_BAD)/produce.py gds $(VIEWS_DIR)/ddc.gds $(VIEWS_CHECK)/bad/ddc.gds
	$(PYTHON) scripts/views_gds.py $(VIEWS_CHECK)/bad/ddc.gds --facts $(VIEWS_CHECK)/bad/facts.tsv \
	  > $(VIEWS_CHECK)/bad/gds.log 2>&1; test $$? -ne 0
	grep -q '^MISS  chip         1 TopMetal2 shapes$$' $(VIEWS_CHECK)/bad/gds.log
	python3 $(VIEWS_BAD)/produce.py liberty $(VIEWS_DIR)/ddc_slow.lib $(VIEWS_CHECK)/bad/ddc_slow.lib --pin bb_valid
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=slow VIEWS_DESIGN=$(DESIGN) CHECK_LIBERTY=$(VIEWS_CHECK)/bad/ddc_slow.lib \
	  $(VIEWS_STA) scripts/views_liberty.tcl > $(VIEWS_CHECK)/bad/liberty.log 2>&1; test $$? -ne 0
	grep -q '^MISS  arcs         1 of [0-9]* ports without an arc bb_valid$$' $(VIEWS_CHECK)/bad/liberty.log
	grep -q '^MISS  arcs         1 baseband outputs without an arc from bb_clk bb_valid$$' $(VIEWS_CHECK)/bad/liberty.log
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=func VIEWS_CORNER=slow CHECK_SPEF=$(VIEWS_DIR)/ddc_typ.spef \
	  $(VIEWS_STA) scripts/views_timing.tcl > $(VIEWS_CHECK)/bad/timing_views_func_slow.log 2>&1
	python3 scripts/views_compare.py $(VIEWS_CHECK)/bad/timing_views_func_slow.log \
	  $(VIEWS_CHECK)/timing_database_func_slow.log > $(VIEWS_CHECK)/bad/compare.log 2>&1; test $$? -ne 0
	grep -q '^MISS  timing       func slow: views and database differ by ' $(VIEWS_CHECK)/bad/compare.log
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=slow VIEWS_DESIGN=$(DESIGN) CHECK_LIBERTY=$(VIEWS_DIR)/ddc_typ.lib \
	  $(VIEWS_STA) scripts/views_liberty.tcl > $(VIEWS_CHECK)/bad/liberty_typ.log 2>&1
	python3 scripts/views_compare.py $(VIEWS_CHECK)/bad/liberty_typ.log $(VIEWS_CHECK)/timing_views_func_slow.log \
	  $(VIEWS_CHECK)/timing_database_func_slow.log > $(VIEWS_CHECK)/bad/compare_model.log 2>&1; test $$? -ne 0
	grep -q '^MISS  model        slow: baseband setup .* differ by ' $(VIEWS_CHECK)/bad/compare_model.log
	@echo "test-views-bad: the read-back failed on the abstract, the stream, two models and the SPEF"
