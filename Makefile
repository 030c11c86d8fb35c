# ==========================================================================
# Makefile  Synthesis, floorplan, power grid and placement of ddc
# ==========================================================================

SHELL    := /bin/bash
FLOW     ?= build/flow
LOGS     := $(FLOW)/logs
OPENROAD := openroad -exit -no_init -no_splash
RTL      := $(wildcard rtl/*.sv)
SETTINGS := flow/kit.tcl flow/settings.tcl
BAD_CASE := tests/cases/floorplan_bad

# Runs a tool with its log under build/flow/logs and records the run time;
# on failure the log's end is shown.
define run
	@mkdir -p $(LOGS) $(FLOW)/reports
	@start=$$(date +%s); \
	if FLOW_DIR=$(FLOW) $(1) > $(LOGS)/$(2).log 2>&1; then \
	  echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtime.txt; \
	else \
	  tail -30 $(LOGS)/$(2).log; echo "$(2) failed, see $(LOGS)/$(2).log"; exit 1; \
	fi
endef

.PHONY: synth floorplan pdn global_place place ci-flow check-constraints test-constraints-bad \
        check-floorplan test-floorplan-bad clean-flow

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
global_place: $(FLOW)/global_place.odb
place: $(FLOW)/place.odb

$(FLOW)/synth.v: flow/synth.tcl $(RTL) $(SETTINGS)
	$(call run,yosys -c flow/synth.tcl,synth)

$(FLOW)/floorplan.odb: $(FLOW)/synth.v flow/floorplan.tcl flow/scan.tcl flow/pins.tcl sdc/ddc_func.sdc $(SETTINGS)
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(FLOW)/pdn.odb: $(FLOW)/floorplan.odb flow/pdn.tcl $(SETTINGS)
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

$(FLOW)/global_place.odb: $(FLOW)/pdn.odb flow/global_place.tcl flow/scan.tcl flow/pins.tcl sdc/ddc_func.sdc $(SETTINGS)
	$(call run,$(OPENROAD) flow/global_place.tcl,global_place)

$(FLOW)/place.odb: $(FLOW)/global_place.odb flow/place.tcl sdc/ddc_func.sdc $(SETTINGS)
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl,place)

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# No SDC name may match nothing, and every endpoint must be constrained.
check-constraints: $(FLOW)/global_place.odb
	CHECK_LAYOUT=$(FLOW)/global_place.odb CHECK_MODE=func $(OPENROAD) scripts/check_constraints.tcl
	CHECK_LAYOUT=$(FLOW)/global_place.odb CHECK_MODE=shift $(OPENROAD) scripts/check_constraints.tcl

# The check must fail on a constraint that names a pin the netlist lacks.
test-constraints-bad: $(FLOW)/global_place.odb
	@mkdir -p $(FLOW)/tests
	sed 's#u_clk_div2.u_buf/X#u_clk_div2.u_missing/X#' sdc/ddc_func.sdc > $(FLOW)/tests/bad_func.sdc
	CHECK_LAYOUT=$(FLOW)/global_place.odb CHECK_MODE=func CHECK_SDC=$(FLOW)/tests/bad_func.sdc \
	  $(OPENROAD) scripts/check_constraints.tcl > $(FLOW)/tests/bad_constraints.log 2>&1; test $$? -ne 0
	grep -q '^MISS  get_pins u_clk_div2.u_missing/X matches nothing' $(FLOW)/tests/bad_constraints.log
	@echo "test-constraints-bad: the check failed on an unmatched name"

check-floorplan: $(FLOW)/global_place.odb
	CHECK_LAYOUT=$(FLOW)/global_place.odb CHECK_START=$(FLOW)/floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a settings file and on a layout with a pin on the wrong side.
test-floorplan-bad: $(FLOW)/global_place.odb
	@mkdir -p $(FLOW)/tests
	FLOW_DIR=$(FLOW) $(BAD_CASE)/produce.sh --check $(FLOW)/tests
	CHECK_LAYOUT=$(FLOW)/global_place.odb CHECK_START=$(FLOW)/floorplan.odb \
	  CHECK_SETTINGS=$(BAD_CASE)/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW)/tests/bad_settings.log 2>&1; test $$? -ne 0
	grep -q '^MISS  pins .*hop_strobe .*settings east' $(FLOW)/tests/bad_settings.log
	CHECK_LAYOUT=$(FLOW)/tests/floorplan_bad.def CHECK_START=$(FLOW)/floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/tests/bad_layout.log 2>&1; test $$? -ne 0
	grep -q '^MISS  pins .*hop_strobe on east' $(FLOW)/tests/bad_layout.log
	@echo "test-floorplan-bad: the check failed on both wrong pin sides"

ci-flow: check-constraints test-constraints-bad check-floorplan test-floorplan-bad

clean-flow:
	rm -rf $(FLOW)

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

.PHONY: ci
ci:
	FLOW=$(FLOW) scripts/ci.sh
