# ==========================================================================
# Makefile  Synthesis, floorplan, power grid and placement of ddc
# ==========================================================================

SHELL    := /bin/bash
FLOW     ?= build/flow
LOGS     := $(FLOW)/logs
OPENROAD := openroad -exit -no_init -no_splash
PYTHON   ?= $(or $(PYTHON_EXE),python3)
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

.PHONY: synth floorplan pdn stitch global_place place cts route final gds ci-flow check-constraints test-constraints-bad \
        check-floorplan test-floorplan-bad clean-flow

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
stitch: $(FLOW)/stitch.odb
global_place: $(FLOW)/global_place.odb
place: $(FLOW)/place.odb
cts: $(FLOW)/cts.odb
route: $(FLOW)/route.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds

# A stage runs again when the content of its scripts, settings, constraints
# or RTL changes, never for their dates alone, so that a build folder kept
# across a fresh checkout is reused. Each stage's key holds the digests of
# those inputs and is rewritten only when one of them changes.
KEYS := $(FLOW)/keys

define stage_key
$(or $(3),$(KEYS))/$(1).key: FORCE
	@mkdir -p $(or $(3),$(KEYS))
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

STAGE_INPUTS_synth         := flow/synth.tcl $(RTL) $(SETTINGS)
STAGE_INPUTS_floorplan     := flow/floorplan.tcl flow/scan.tcl flow/pins.tcl sdc/ddc_func.sdc $(SETTINGS)
STAGE_INPUTS_pdn           := flow/pdn.tcl $(SETTINGS)
STAGE_INPUTS_stitch        := flow/stitch.tcl flow/scan.tcl flow/pins.tcl sdc/ddc_func.sdc $(SETTINGS)
STAGE_INPUTS_global_place  := flow/global_place.tcl sdc/ddc_func.sdc $(SETTINGS)
STAGE_INPUTS_place         := flow/place.tcl flow/chains.tcl sdc/ddc_func.sdc $(SETTINGS)
STAGE_INPUTS_cts           := flow/cts.tcl sdc/ddc_func.sdc $(SETTINGS)
STAGE_INPUTS_balance_func  := flow/balance.tcl flow/clock_pads.tcl sdc/ddc_func.sdc $(SETTINGS)
STAGE_INPUTS_balance_shift := flow/balance.tcl flow/clock_pads.tcl sdc/ddc_shift.sdc $(SETTINGS)
STAGE_INPUTS_cts_repair    := flow/cts_repair.tcl flow/chains.tcl flow/reports.tcl sdc/ddc_func.sdc $(SETTINGS)
STAGE_INPUTS_route         := flow/route.tcl flow/macro_diodes.tcl flow/chains.tcl flow/reports.tcl sdc/ddc_func.sdc $(SETTINGS)
STAGE_INPUTS_droute        := flow/droute.tcl sdc/ddc_func.sdc $(SETTINGS)
STAGE_INPUTS_antenna       := flow/antenna.tcl flow/macro_diode_repair.tcl flow/macro_diodes.tcl sdc/ddc_func.sdc \
                              $(SETTINGS)
STAGE_INPUTS_eco           := scripts/eco_loop.sh scripts/eco_verdict.py flow/eco.tcl flow/eco_shift.tcl \
                              flow/eco_nets.tcl flow/macro_diode_repair.tcl flow/macro_diodes.tcl flow/chains.tcl \
                              flow/clock_pads.tcl flow/reports.tcl sdc/ddc_func.sdc \
                              sdc/ddc_shift.sdc design.json signoff/ddc.toml signoff/ddc.limits.toml $(SETTINGS)
STAGE_INPUTS_finish        := flow/finish.tcl flow/reports.tcl sdc/ddc_func.sdc $(SETTINGS)
STAGE_INPUTS_gds           := flow/gds.py

STAGES := synth floorplan pdn stitch global_place place cts balance_func balance_shift cts_repair route droute \
          antenna eco finish gds
$(foreach stage,$(STAGES),$(eval $(call stage_key,$(stage),$(STAGE_INPUTS_$(stage)))))

.PHONY: FORCE
FORCE:

$(FLOW)/synth.v: $(KEYS)/synth.key
	$(call run,yosys -c flow/synth.tcl,synth)

$(FLOW)/floorplan.odb: $(FLOW)/synth.v $(KEYS)/floorplan.key
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(FLOW)/pdn.odb: $(FLOW)/floorplan.odb $(KEYS)/pdn.key
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

$(FLOW)/stitch.odb: $(FLOW)/pdn.odb $(KEYS)/stitch.key
	$(call run,$(OPENROAD) flow/stitch.tcl,stitch)

$(FLOW)/global_place.odb: $(FLOW)/stitch.odb $(KEYS)/global_place.key
	$(call run,$(OPENROAD) flow/global_place.tcl,global_place)

$(FLOW)/place.odb: $(FLOW)/global_place.odb $(KEYS)/place.key
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl,place)

$(FLOW)/cts_tree.odb: $(FLOW)/place.odb $(KEYS)/cts.key
	$(call run,$(OPENROAD) flow/cts.tcl,cts)

$(FLOW)/balance_func.odb: $(FLOW)/cts_tree.odb $(KEYS)/balance_func.key
	$(call run,BALANCE_MODE=func $(OPENROAD) flow/balance.tcl,balance_func)

$(FLOW)/balance_shift.odb: $(FLOW)/balance_func.odb $(KEYS)/balance_shift.key
	$(call run,BALANCE_MODE=shift $(OPENROAD) flow/balance.tcl,balance_shift)

$(FLOW)/cts.odb: $(FLOW)/balance_shift.odb $(KEYS)/cts_repair.key
	$(call run,$(OPENROAD) flow/cts_repair.tcl,cts_repair)

$(FLOW)/grt.odb: $(FLOW)/cts.odb $(KEYS)/route.key
	$(call run,$(OPENROAD) flow/route.tcl,route)

$(FLOW)/route.odb: $(FLOW)/grt.odb $(KEYS)/droute.key
	$(call run,$(OPENROAD) flow/droute.tcl,droute)

$(FLOW)/antenna.odb: $(FLOW)/route.odb $(KEYS)/antenna.key
	$(call run,$(OPENROAD) flow/antenna.tcl,antenna)

# Rounds of sign-off's extraction, repair in both modes and routing, until
# the extracted timing is clean or the round limit is reached. Each round is
# judged with no pending row in force. At the limit the last database goes
# on to the finish, so that sign-off shows what is open, and eco_loop.failed
# fails make signoff. A round that decides nothing stops the loop, failed.
$(FLOW)/eco.odb: $(FLOW)/antenna.odb $(KEYS)/eco.key
	FLOW=$(FLOW) scripts/eco_loop.sh

$(FLOW)/final.odb: $(FLOW)/eco.odb $(KEYS)/finish.key
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl,finish)

$(FLOW)/final.gds: $(FLOW)/final.odb $(KEYS)/gds.key
	$(call run,$(PYTHON) flow/gds.py,gds)

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# No SDC name may match nothing, and every endpoint must be constrained.
check-constraints: $(FLOW)/stitch.odb
	CHECK_LAYOUT=$(FLOW)/stitch.odb CHECK_MODE=func $(OPENROAD) scripts/check_constraints.tcl
	CHECK_LAYOUT=$(FLOW)/stitch.odb CHECK_MODE=shift $(OPENROAD) scripts/check_constraints.tcl

# The check must fail on a constraint that names a pin the netlist lacks.
test-constraints-bad: $(FLOW)/stitch.odb
	@mkdir -p $(FLOW)/tests
	sed 's#u_clk_div2.u_buf/X#u_clk_div2.u_missing/X#' sdc/ddc_func.sdc > $(FLOW)/tests/bad_func.sdc
	CHECK_LAYOUT=$(FLOW)/stitch.odb CHECK_MODE=func CHECK_SDC=$(FLOW)/tests/bad_func.sdc \
	  $(OPENROAD) scripts/check_constraints.tcl > $(FLOW)/tests/bad_constraints.log 2>&1; test $$? -ne 0
	grep -q '^MISS  get_pins u_clk_div2.u_missing/X matches nothing' $(FLOW)/tests/bad_constraints.log
	@echo "test-constraints-bad: the check failed on an unmatched name"

check-floorplan: $(FLOW)/stitch.odb
	CHECK_LAYOUT=$(FLOW)/stitch.odb CHECK_START=$(FLOW)/floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a settings file and on a layout with a pin on the wrong side.
test-floorplan-bad: $(FLOW)/stitch.odb
	@mkdir -p $(FLOW)/tests
	FLOW_DIR=$(FLOW) $(BAD_CASE)/produce.sh --check $(FLOW)/tests
	CHECK_LAYOUT=$(FLOW)/stitch.odb CHECK_START=$(FLOW)/floorplan.odb \
	  CHECK_SETTINGS=$(BAD_CASE)/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW)/tests/bad_settings.log 2>&1; test $$? -ne 0
	grep -q '^MISS  pins .*hop_strobe .*settings east' $(FLOW)/tests/bad_settings.log
	CHECK_LAYOUT=$(FLOW)/tests/floorplan_bad.def CHECK_START=$(FLOW)/floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/tests/bad_layout.log 2>&1; test $$? -ne 0
	grep -q '^MISS  pins .*hop_strobe on east' $(FLOW)/tests/bad_layout.log
	@echo "test-floorplan-bad: the check failed on both wrong pin sides"

# The bench must fail on a TX tree clocked by the inverted scan clock and on
# a FIFO write pointer that a ring reset leaves standing.
.PHONY: test-bench-bad
test-bench-bad:
	tb/bad_bench.sh tx_scan_clock build/tb-bad
	tb/bad_bench.sh fifo_ring_clear build/tb-bad

ci-flow: check-constraints test-constraints-bad check-floorplan test-floorplan-bad

# The ECO loop's verdict must pass a clean report, call an open one open,
# and decide nothing on one that lacks a judged check or was judged with a
# pending row in force, open or stale.
.PHONY: test-eco-verdict
test-eco-verdict:
	python3 scripts/eco_verdict.py tests/cases/eco_verdict/clean.json
	python3 scripts/eco_verdict.py tests/cases/eco_verdict/open.json; test $$? -eq 1
	python3 scripts/eco_verdict.py tests/cases/eco_verdict/open.json | grep -q '^FAIL  electrical slew/func'
	python3 scripts/eco_verdict.py tests/cases/eco_verdict/partial.json; test $$? -eq 2
	python3 scripts/eco_verdict.py tests/cases/eco_verdict/partial.json | grep -q '^FAIL  clocks: not in the report'
	python3 scripts/eco_verdict.py tests/cases/eco_verdict/pending_open.json; test $$? -eq 2
	python3 scripts/eco_verdict.py tests/cases/eco_verdict/pending_stale.json; test $$? -eq 2
	@echo "test-eco-verdict: clean report passed, open one open, partial and pending ones undecided"

clean-flow:
	rm -rf $(FLOW)

# Depth and slack of every wide adder: on the synthesized netlist with ideal
# clocks and no wires, and after placement and after the clock tree on
# placement estimates. The table fails when a group's registers are gone.
.PHONY: adder-timing test-adder-timing-bad
adder-timing: $(FLOW)/synth.v
	ADDER_NETLIST=$(FLOW)/synth.v ADDER_TABLE=$(FLOW)/reports/adders_synth.txt \
	  $(OPENROAD) scripts/adder_timing.tcl > $(LOGS)/adders_synth.log 2>&1
	test ! -f $(FLOW)/place.odb || ADDER_DATABASE=$(FLOW)/place.odb ADDER_TABLE=$(FLOW)/reports/adders_place.txt \
	  $(OPENROAD) scripts/adder_timing.tcl > $(LOGS)/adders_place.log 2>&1
	test ! -f $(FLOW)/cts.odb || ADDER_DATABASE=$(FLOW)/cts.odb ADDER_TREE=1 ADDER_TABLE=$(FLOW)/reports/adders_cts.txt \
	  $(OPENROAD) scripts/adder_timing.tcl > $(LOGS)/adders_cts.log 2>&1
	cat $(FLOW)/reports/adders_*.txt

test-adder-timing-bad: $(FLOW)/synth.v
	@mkdir -p $(FLOW)/tests
	sed 's/u_nco\.accumulator\[/u_nco.phase[/g' $(FLOW)/synth.v > $(FLOW)/tests/synth_renamed.v
	ADDER_NETLIST=$(FLOW)/tests/synth_renamed.v ADDER_TABLE=$(FLOW)/tests/adders_bad.txt \
	  $(OPENROAD) scripts/adder_timing.tcl > $(FLOW)/tests/adder_timing_bad.log 2>&1; test $$? -ne 0
	grep -q 'no timed register in nco_accumulator$$' $(FLOW)/tests/adder_timing_bad.log
	@echo "test-adder-timing-bad: the table failed on a netlist without the phase accumulator"


# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# The full run: every stage to GDS, the sign-off command and the project's
# own checks (scripts/signoff.sh). RECORD=1 renews runs/signoff.csv; RELEASE=1
# applies the release bars to both sign-off runs; ONLY_ECO=1 judges and
# checks release 1.1's layout alone, on a build whose 1.0 layout was judged.
.PHONY: signoff
signoff:
	FLOW=$(FLOW) RECORD=$(RECORD) RELEASE=$(RELEASE) ONLY_ECO=$(ONLY_ECO) scripts/signoff.sh

.PHONY: ci
ci:
	FLOW=$(FLOW) scripts/ci.sh

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# Simulations take the clk_adc period from DESIGN, which a grade with a
# period of its own sets to its own description.
SIM       ?= build/sim
NETLIST   ?= $(FLOW)/final.v
DESIGN    ?= design.json
SCAN_BAD  := tests/cases/scan_bad
SCAN_SIM  := scripts/scan_shift.py scripts/scan_shift_tb.sv scripts/design_periods.py flow/settings.tcl $(DESIGN)
STATE_SIM := scripts/four_state.py scripts/four_state_tb.sv scripts/design_periods.py $(DESIGN) $(RTL)

.PHONY: place-netlist scan-shift test-scan-shift-bad four-state test-four-state-bad

# The placed netlist, for runs before routing:
#   make place-netlist scan-shift NETLIST=build/sim/place.v
# It is taken from the existing database, so that no flow step runs again.
place-netlist:
	@test -f $(FLOW)/place.odb || { echo "place-netlist: no $(FLOW)/place.odb"; exit 1; }
	@mkdir -p $(SIM)
	$(OPENROAD) <(printf 'read_db $(FLOW)/place.odb\nwrite_verilog $(SIM)/place.v\n') > $(SIM)/place_netlist.log 2>&1

scan-shift: $(NETLIST) $(SCAN_SIM)
	python3 scripts/scan_shift.py --netlist $(NETLIST) --out $(SIM)/scan_shift --design $(DESIGN)

# The trace must fail on every bad netlist, and the shift, with the good
# netlist's lengths, on the broken and the crossed one.
test-scan-shift-bad: $(NETLIST) $(SCAN_SIM) $(SCAN_BAD)/produce.py
	python3 $(SCAN_BAD)/produce.py --netlist $(NETLIST) --out $(SIM)/scan_bad
	python3 scripts/scan_shift.py --netlist $(NETLIST) --out $(SIM)/scan_bad/good --trace-only \
	  > $(SIM)/scan_bad/good.log
	for name in tree first_stage; do \
	  if python3 scripts/scan_shift.py --netlist $(SIM)/scan_bad/$$name.v --out $(SIM)/scan_bad/$$name \
	       --trace-only > $(SIM)/scan_bad/$$name.log 2>&1; then exit 1; fi; \
	done
	grep -q '^MISS  chain 6: flip-flop .* is on clk_tx, so the chain leaves clk_ring' $(SIM)/scan_bad/tree.log
	grep -q '^MISS  chain 7: ends on .*stage1.*, named as a synchronizer' $(SIM)/scan_bad/first_stage.log
	for name in broken crossed; do \
	  python3 scripts/scan_shift.py --netlist $(SIM)/scan_bad/$$name.v --out $(SIM)/scan_bad/$$name \
	    --lengths $(SIM)/scan_bad/good/chains.json --cases all_high --design $(DESIGN) \
	    > $(SIM)/scan_bad/$$name.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do if wait $$pid; then exit 1; fi; done
	grep -q "^MISS  chain 6: a scan input is tied to 1'b0" $(SIM)/scan_bad/broken.log
	grep -q '^MISS  all_high: chain 6 length [0-9]* compared' $(SIM)/scan_bad/broken.log
	grep -q '^MISS  chain 0: reaches input port scan_in\[1\], not scan_in\[0\]' $(SIM)/scan_bad/crossed.log
	grep -q '^MISS  all_high: chain 0 length [0-9]* compared' $(SIM)/scan_bad/crossed.log
	@echo "test-scan-shift-bad: the trace failed on all four bad netlists, the shift on both it ran"

four-state: $(STATE_SIM)
	python3 scripts/four_state.py --out $(SIM)/four_state --design $(DESIGN)

# The simulation must fail on bb_valid when fo_toggle has lost its reset.
test-four-state-bad: $(STATE_SIM) tests/cases/four_state_bad/produce.sh
	tests/cases/four_state_bad/produce.sh $(SIM)/four_state_bad/source
	python3 scripts/four_state.py --rtl $(SIM)/four_state_bad/source --out $(SIM)/four_state_bad --design $(DESIGN) \
	  > $(SIM)/four_state_bad/run.log 2>&1; test $$? -ne 0
	for name in divider0_fast divider1_fast divider0_slow divider1_slow; do \
	  grep -q "^MISS  $$name: bb_valid unknown in" $(SIM)/four_state_bad/run.log || exit 1; \
	done
	@echo "test-four-state-bad: bb_valid was unknown without the reset of fo_toggle"

# Reset assertion paths into port data, crossing data and held words, on
# Yosys's generic synthesis of a source tree (ROOT holds its design.json)
ROOT       ?= .
RESET_BAD  := tests/cases/reset_reach_bad

.PHONY: reset-reach test-reset-reach-bad

reset-reach:
	python3 scripts/reset_reach.py --root $(ROOT) --out $(SIM)/reset_reach/$(subst /,_,$(ROOT))

# The check must find the four faults that the patch puts back: the ring
# port's data gated by the reset, an asynchronously cleared Gray count, an
# asynchronously cleared out_valid ahead of bb_i, and an asynchronously
# cleared snapshot acknowledge ahead of the snapshot's load enable.
test-reset-reach-bad: scripts/reset_reach.py $(RESET_BAD)/faults.patch
	rm -rf $(SIM)/reset_reach_bad
	mkdir -p $(SIM)/reset_reach_bad/src
	cp -r rtl design.json $(SIM)/reset_reach_bad/src/
	patch -p1 -s -d $(SIM)/reset_reach_bad/src < $(RESET_BAD)/faults.patch
	python3 scripts/reset_reach.py --root $(SIM)/reset_reach_bad/src --out $(SIM)/reset_reach_bad \
	  > $(SIM)/reset_reach_bad/run.log 2>&1; test $$? -eq 1
	grep -q '^FAIL  port register u_ctrl.u_ring_node.ring_out_data: .*u_ring_reset.stage2 reaches' $(SIM)/reset_reach_bad/run.log
	grep -q '^FAIL  crossing register u_ctrl.u_cfg_sync.u_commit_sync.stage1 (clk_ring): asynchronously cleared u_ctrl.u_cfg_sync.commit_gray (clk_adc)' $(SIM)/reset_reach_bad/run.log
	grep -q '^FAIL  port register u_bb_output.bb_i: asynchronously cleared register u_dc_loop.out_valid' $(SIM)/reset_reach_bad/run.log
	grep -q '^FAIL  held word u_ctrl.u_cfg_sync.snapshot_hold (clk_adc): asynchronously cleared u_ctrl.u_cfg_sync.snapshot_ack' $(SIM)/reset_reach_bad/run.log
	@echo "test-reset-reach-bad: the check found all four faults"

# --------------------------------------------------------------------------
# Layout checks and hand-off views
# --------------------------------------------------------------------------

LAYOUT_DB    ?= $(FLOW)/final.odb
LAYOUT_DEF   ?= $(FLOW)/final.def
LAYOUT_GDS   ?= $(FLOW)/final.gds
LAYOUT_TESTS ?= build/layout/tests
VIEWS_DIR    ?= $(FLOW)/views
CORNERS      := slow typ fast
LAYOUT_BAD   := tests/cases/layout_bad

.PHONY: check-routing check-gds check-floorplan-final views test-check-routing-bad test-check-gds-bad

# No signal or clock shape above Metal5, supply on its own layers, nothing on TopMetal2
check-routing: $(LAYOUT_DB)
	CHECK_LAYOUT=$(LAYOUT_DB) $(OPENROAD) scripts/check_routing.tcl

# An ECO layout is held to the floorplan of the layout it was made on.
FLOORPLAN_DB ?= $(FLOW)/floorplan.odb

check-floorplan-final: $(LAYOUT_DB)
	CHECK_LAYOUT=$(LAYOUT_DB) CHECK_START=$(FLOORPLAN_DB) $(OPENROAD) scripts/check_floorplan.tcl

check-gds: $(LAYOUT_GDS) $(LAYOUT_DEF)
	$(PYTHON) scripts/check_gds.py $(LAYOUT_GDS) --def $(LAYOUT_DEF)

# The check must fail on a DEF with a signal wire on TopMetal1, a supply
# strap on Metal3 and one on TopMetal2.
test-check-routing-bad: $(LAYOUT_DEF)
	@mkdir -p $(LAYOUT_TESTS)
	python3 $(LAYOUT_BAD)/move_wires.py $(LAYOUT_DEF) $(LAYOUT_TESTS)/routing_bad.def
	CHECK_LAYOUT=$(LAYOUT_TESTS)/routing_bad.def $(OPENROAD) scripts/check_routing.tcl \
	  > $(LAYOUT_TESTS)/routing_bad.log 2>&1; test $$? -ne 0
	grep -q '^MISS  signal       1 signal or clock shapes above Metal5$$' $(LAYOUT_TESTS)/routing_bad.log
	grep -q '^MISS  signal       .* wire on TopMetal1$$' $(LAYOUT_TESTS)/routing_bad.log
	grep -q '^MISS  supply       [0-9]* supply shapes, 2 off ' $(LAYOUT_TESTS)/routing_bad.log
	grep -q '^MISS  supply       .* special wire on Metal3$$' $(LAYOUT_TESTS)/routing_bad.log
	grep -q '^MISS  chip         1 shapes on TopMetal2 ' $(LAYOUT_TESTS)/routing_bad.log
	grep -q '^MISS  chip         .* special wire on TopMetal2$$' $(LAYOUT_TESTS)/routing_bad.log
	@echo "test-check-routing-bad: the check failed on signal, supply and TopMetal2 wires"

# The check must fail on one TopMetal2 rectangle, and find exactly the one
# pair of lines among five that breaks TM2.bR.
test-check-gds-bad: $(LAYOUT_GDS) $(LAYOUT_DEF)
	@mkdir -p $(LAYOUT_TESTS)
	$(PYTHON) $(LAYOUT_BAD)/add_chip_metal.py one $(LAYOUT_GDS) $(LAYOUT_TESTS)/chip_metal.gds
	$(PYTHON) scripts/check_gds.py $(LAYOUT_TESTS)/chip_metal.gds --def $(LAYOUT_DEF) \
	  > $(LAYOUT_TESTS)/chip_metal.log 2>&1; test $$? -eq 1
	grep -q '^MISS  chip         1 TopMetal2 shapes' $(LAYOUT_TESTS)/chip_metal.log
	$(PYTHON) $(LAYOUT_BAD)/add_chip_metal.py rule $(LAYOUT_GDS) $(LAYOUT_TESTS)/wide_metal.gds
	$(PYTHON) scripts/check_gds.py $(LAYOUT_TESTS)/wide_metal.gds --def $(LAYOUT_DEF) \
	  > $(LAYOUT_TESTS)/wide_metal.log 2>&1; test $$? -eq 1
	grep -q '^MISS  TM2.bR       1 places' $(LAYOUT_TESTS)/wide_metal.log
	grep -q '^MISS  TM2.bR       4.000 um at ' $(LAYOUT_TESTS)/wide_metal.log
	@echo "test-check-gds-bad: the check failed on TopMetal2 and on TM2.bR"

# An antenna diode beside each SRAM input pin and each gate that an SRAM
# drives; the check must fail on the database from before the route stage,
# which has none.
MACRO_DIODES_BAD ?= $(FLOW)/cts.odb

.PHONY: check-macro-diodes test-macro-diodes-bad antenna-strict test-antenna-strict-bad

check-macro-diodes: $(LAYOUT_DB)
	CHECK_LAYOUT=$(LAYOUT_DB) CHECK_REPORT=$(LAYOUT_TESTS)/../macro_diodes.rpt $(OPENROAD) scripts/check_macro_diodes.tcl

test-macro-diodes-bad: $(MACRO_DIODES_BAD)
	@mkdir -p $(LAYOUT_TESTS)
	CHECK_LAYOUT=$(MACRO_DIODES_BAD) CHECK_REPORT=$(LAYOUT_TESTS)/macro_diodes_bad.rpt \
	  $(OPENROAD) scripts/check_macro_diodes.tcl > $(LAYOUT_TESTS)/macro_diodes_bad.log 2>&1; test $$? -ne 0
	grep -q '^MISS  pin          [1-9][0-9]* targets without a diode on their net$$' $(LAYOUT_TESTS)/macro_diodes_bad.log
	@echo "test-macro-diodes-bad: the check failed on a database without the macros' diodes"

# The flow's diode repair (flow/macro_diode_repair.tcl): on the antenna
# stage's database, a buffer takes an SRAM address pin off the net of its
# diode, as a repair does. The check must fail on that database and pass
# once the repair that the antenna stage and the ECO steps call has run.
MACRO_DIODES_SPLIT ?= $(FLOW)/antenna.odb
MACRO_DIODES_PIN   := u_chfilt.u_dline_i2.u_mem/B_ADDR[4]
SPLIT_CASE         := tests/cases/macro_diodes_split

.PHONY: test-macro-diodes-repair

test-macro-diodes-repair: $(MACRO_DIODES_SPLIT)
	@mkdir -p $(LAYOUT_TESTS)
	SPLIT_INPUT=$(MACRO_DIODES_SPLIT) SPLIT_PIN='$(MACRO_DIODES_PIN)' SPLIT_OUTPUT=$(LAYOUT_TESTS)/split.odb \
	  $(OPENROAD) $(SPLIT_CASE)/split.tcl > $(LAYOUT_TESTS)/split.log 2>&1 || { tail -20 $(LAYOUT_TESTS)/split.log; exit 1; }
	CHECK_LAYOUT=$(LAYOUT_TESTS)/split.odb CHECK_REPORT=$(LAYOUT_TESTS)/macro_diodes_split.rpt \
	  $(OPENROAD) scripts/check_macro_diodes.tcl > $(LAYOUT_TESTS)/macro_diodes_split.log 2>&1; test $$? -ne 0
	grep -qF '      pin          $(MACRO_DIODES_PIN) on split_buffer_net: no diode' $(LAYOUT_TESTS)/macro_diodes_split.log
	MEND_INPUT=$(LAYOUT_TESTS)/split.odb MEND_OUTPUT=$(LAYOUT_TESTS)/mended.odb \
	  $(OPENROAD) $(SPLIT_CASE)/mend.tcl > $(LAYOUT_TESTS)/mend.log 2>&1 || { tail -20 $(LAYOUT_TESTS)/mend.log; exit 1; }
	grep -qF 'on split_buffer_net at $(MACRO_DIODES_PIN) (pin): no diode' $(LAYOUT_TESTS)/mend.log
	CHECK_LAYOUT=$(LAYOUT_TESTS)/mended.odb CHECK_REPORT=$(LAYOUT_TESTS)/macro_diodes_mended.rpt \
	  $(OPENROAD) scripts/check_macro_diodes.tcl > $(LAYOUT_TESTS)/macro_diodes_mended.log 2>&1 \
	  || { cat $(LAYOUT_TESTS)/macro_diodes_mended.log; exit 1; }
	@echo "test-macro-diodes-repair: the check failed on the split pin and passed after the flow's repair"

# The kit's antenna rules on the GDS, with the SRAMs' own layout, counting
# a diode or driver only from the metal that joins it (scripts/antenna_strict.py).
ANTENNA_OUT   ?= $(LAYOUT_TESTS)/../antenna_strict
ANTENNA_CASES := tests/cases/antenna_strict

antenna-strict: $(LAYOUT_GDS)
	$(PYTHON) scripts/antenna_strict.py --gds $(LAYOUT_GDS) --top ddc --out $(ANTENNA_OUT) --threads 4

# The check must fail on a gate with 300 times its area of Metal1, with no
# diode and with one that only Metal2 joins, pass one at 210 and list it,
# and pass one whose diode Metal1 joins with no marker.
test-antenna-strict-bad: scripts/antenna_strict.py $(ANTENNA_CASES)/make_cases.py
	@mkdir -p $(LAYOUT_TESTS)/antenna_strict
	for name in over late stand clean; do \
	  $(PYTHON) $(ANTENNA_CASES)/make_cases.py $$name $(LAYOUT_TESTS)/antenna_strict/$$name.gds || exit 1; \
	  $(PYTHON) scripts/antenna_strict.py --gds $(LAYOUT_TESTS)/antenna_strict/$$name.gds --top ddc \
	    --out $(LAYOUT_TESTS)/antenna_strict/$$name --threads 2 > $(LAYOUT_TESTS)/antenna_strict/$$name.log 2>&1; \
	  echo $$? > $(LAYOUT_TESTS)/antenna_strict/$$name.rc; \
	done
	grep -qx 1 $(LAYOUT_TESTS)/antenna_strict/over.rc
	grep -q '^MISS  Ant.b   ratio    300.0 up to Metal1 ' $(LAYOUT_TESTS)/antenna_strict/over.log
	grep -qx 1 $(LAYOUT_TESTS)/antenna_strict/late.rc
	grep -q '^MISS  Ant.b   ratio    300.[0-9] up to Metal1 ' $(LAYOUT_TESTS)/antenna_strict/late.log
	grep -qx 0 $(LAYOUT_TESTS)/antenna_strict/stand.rc
	grep -q '^stand Ant.b   ratio    210.0 up to Metal1 ' $(LAYOUT_TESTS)/antenna_strict/stand.log
	grep -qx 0 $(LAYOUT_TESTS)/antenna_strict/clean.rc
	grep -q '^markers: 0;' $(LAYOUT_TESTS)/antenna_strict/clean.log
	@echo "test-antenna-strict-bad: the check failed on both gates over 220, let the one at 210 stand and passed the protected one"

include mk/views.mk

include eco/source.mk

include eco/layout.mk

include grade/source.mk

include grade/flow.mk

include mk/integration.mk

include mk/gatelevel.mk

# --------------------------------------------------------------------------
# Timing tables
# --------------------------------------------------------------------------

include mk/timing.mk

# --------------------------------------------------------------------------
# Drop-analysis sources
# --------------------------------------------------------------------------

.PHONY: power-sources check-power-sources

# signoff/ddc.power.toml is generated from the grid; the check fails when the
# committed file no longer matches the layout.
power-sources: $(FLOW)/final.odb
	CHECK_LAYOUT=$(FLOW)/final.odb POWER_SOURCES=signoff/ddc.power.toml $(OPENROAD) scripts/power_sources.tcl

check-power-sources: $(FLOW)/final.odb
	@mkdir -p $(FLOW)/tests
	CHECK_LAYOUT=$(FLOW)/final.odb POWER_SOURCES=$(FLOW)/tests/power.toml $(OPENROAD) scripts/power_sources.tcl
	diff signoff/ddc.power.toml $(FLOW)/tests/power.toml
