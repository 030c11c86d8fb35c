# ==========================================================================
# layout.mk  Functional ECO of release 1.1 on the 1.0 layout
# ==========================================================================

# Each stage reads the database of the stage before and writes its own,
# with its log under $(ECO_FLOW)/logs. The start is 1.0's final database,
# with sign-off's extraction of it; the patched netlist is release 1.1's
# synthesis (make eco-synth). The start is named apart from FLOW, which the
# own checks of release 1.1 set to the ECO's folder.
ECO_START      ?= build/flow/final.odb
ECO_START_SPEF ?= $(ECO)/start/parasitics
ECO_NETLIST    ?= $(ECO_FLOW)/synth.v
ECO_SCRIPTS    := eco/settings.tcl eco/common.tcl $(SETTINGS)
ECO_ENV        := ECO_DIR=$(ECO_FLOW) ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) \
                  ECO_NETLIST=$(ECO_NETLIST)

# A tool run with its log and run time, as for 1.0's stages
define eco_run
	@mkdir -p $(ECO_FLOW)/logs
	@start=$$(date +%s); \
	if env $(ECO_ENV) $(1) > $(ECO_FLOW)/logs/$(2).log 2>&1; then \
	  echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/logs/runtime.txt; \
	else \
	  tail -30 $(ECO_FLOW)/logs/$(2).log; echo "$(2) failed, see $(ECO_FLOW)/logs/$(2).log"; exit 1; \
	fi
endef

ECO_INPUTS_cones  := eco/registers.tcl eco/cones.tcl $(ECO_SCRIPTS)
ECO_INPUTS_patch  := eco/patch.tcl flow/eco_nets.tcl $(ECO_SCRIPTS)
ECO_INPUTS_place  := eco/place.tcl eco/gaps.tcl $(ECO_SCRIPTS)
ECO_INPUTS_clock  := eco/clock.tcl eco/gaps.tcl sdc/ddc_func.sdc $(ECO_SCRIPTS)
ECO_INPUTS_scan   := eco/scan.tcl flow/scan.tcl $(ECO_SCRIPTS)
ECO_INPUTS_timing := eco/timing.tcl eco/gaps.tcl flow/eco_nets.tcl sdc/ddc_func.sdc sdc/ddc_shift.sdc $(ECO_SCRIPTS)
ECO_INPUTS_route  := eco/route.tcl eco/gaps.tcl flow/eco_nets.tcl flow/macro_diode_repair.tcl flow/macro_diodes.tcl \
                     $(ECO_SCRIPTS)
ECO_INPUTS_diodes := eco/diodes.tcl $(ECO_SCRIPTS)
ECO_INPUTS_final  := eco/finish.tcl eco/rerouted.py flow/reports.tcl $(ECO_SCRIPTS)

ECO_STAGES := cones patch place clock scan timing route diodes final
$(foreach stage,$(ECO_STAGES),$(eval $(call stage_key,eco_$(stage),$(ECO_INPUTS_$(stage)),$(ECO_KEYS))))

.PHONY: eco-cones eco-patch eco-place eco-clock eco-scan eco-timing eco-route eco-final eco-gds

eco-cones:  $(ECO_FLOW)/cone.json
eco-patch:  $(ECO_FLOW)/patch.odb
eco-place:  $(ECO_FLOW)/place.odb
eco-clock:  $(ECO_FLOW)/clock.odb
eco-scan:   $(ECO_FLOW)/scan.odb
eco-timing: $(ECO_FLOW)/timing.odb
eco-route:  $(ECO_FLOW)/route.odb
eco-final:  $(ECO_FLOW)/final.odb
eco-gds:    $(ECO_FLOW)/final.gds

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# New registers: those of the patched netlist that the start lacks, with
# their fan-in cones and the registers that share their clock and reset
$(ECO_FLOW)/cone.json: $(ECO_START) $(ECO_NETLIST) $(ECO_KEYS)/eco_cones.key
	$(call eco_run,$(OPENROAD) eco/registers.tcl,eco_registers)
	$(call eco_run,yosys -c eco/cones.tcl,eco_cones)

$(ECO_FLOW)/patch.odb: $(ECO_FLOW)/cone.json $(ECO_KEYS)/eco_patch.key
	$(call eco_run,$(OPENROAD) eco/patch.tcl,eco_patch)

$(ECO_FLOW)/place.odb: $(ECO_FLOW)/patch.odb $(ECO_KEYS)/eco_place.key
	$(call eco_run,$(OPENROAD) eco/place.tcl,eco_place)

$(ECO_FLOW)/clock.odb: $(ECO_FLOW)/place.odb $(ECO_KEYS)/eco_clock.key
	$(call eco_run,$(OPENROAD) eco/clock.tcl,eco_clock)

$(ECO_FLOW)/scan.odb: $(ECO_FLOW)/clock.odb $(ECO_KEYS)/eco_scan.key
	$(call eco_run,$(OPENROAD) eco/scan.tcl,eco_scan)

# One session for each mode and corner, each on the database of the one
# before; hold binds at the fast corner, which comes last in each mode.
ECO_SESSIONS := func:slow func:typ func:fast shift:slow shift:typ shift:fast

# Sign-off's extraction of the start, in a run of its own, so that the ECO
# does not wait for the sign-off of 1.0 that make signoff runs beside it
$(ECO_START_SPEF)/fast_1p32V_m40C.spef: $(ECO_START)
	signoff run signoff/ddc.toml --only parasitics --out $(ECO_START_SPEF:/parasitics=) > $(ECO)/start.log 2>&1 \
	  || { tail -20 $(ECO)/start.log; exit 1; }
	@test -s $(ECO_START_SPEF)/slow_1p08V_125C.spef && test -s $(ECO_START_SPEF)/typ_1p20V_25C.spef && test -s $@

$(ECO_FLOW)/timing.odb: $(ECO_FLOW)/scan.odb $(ECO_START_SPEF)/fast_1p32V_m40C.spef $(ECO_KEYS)/eco_timing.key
	@mkdir -p $(ECO_FLOW)/logs; \
	input=$(ECO_FLOW)/scan.odb; \
	for session in $(ECO_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; name=eco_timing_$${mode}_$$corner; \
	  output=$(ECO_FLOW)/timing_$${mode}_$$corner.odb; start=$$(date +%s); \
	  if env $(ECO_ENV) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_INPUT=$$input ECO_OUTPUT=$$output \
	       $(OPENROAD) eco/timing.tcl > $(ECO_FLOW)/logs/$$name.log 2>&1; then \
	    echo "$$name: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/logs/runtime.txt; \
	  else \
	    tail -30 $(ECO_FLOW)/logs/$$name.log; echo "$$name failed, see $(ECO_FLOW)/logs/$$name.log"; exit 1; \
	  fi; \
	  input=$$output; \
	done; \
	cp $$input $@

$(ECO_FLOW)/route.odb: $(ECO_FLOW)/timing.odb $(ECO_KEYS)/eco_route.key
	$(call eco_run,$(OPENROAD) eco/route.tcl,eco_route)

# The nets that got an antenna diode, routed again in full
$(ECO_FLOW)/diodes.odb: $(ECO_FLOW)/route.odb $(ECO_KEYS)/eco_diodes.key
	$(call eco_run,$(OPENROAD) eco/diodes.tcl,eco_diodes)

# The nets whose wires differ from the start's, by comparing the DEFs
$(ECO_FLOW)/final.odb: $(ECO_FLOW)/diodes.odb $(ECO_KEYS)/eco_final.key
	$(call eco_run,QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/finish.tcl,eco_final)
	$(call eco_run,python3 eco/rerouted.py $(ECO_START:.odb=.def) $(ECO_FLOW)/final.def \
	  --changed $(ECO_FLOW)/changed_nets.txt --out $(ECO_FLOW)/rerouted.txt,eco_rerouted)

# 1.0's stream script, run on the ECO's folder
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb flow/gds.py
	$(call eco_run,FLOW_DIR=$(ECO_FLOW) $(PYTHON) flow/gds.py,eco_gds)

# --------------------------------------------------------------------------
# Checks on bad inputs
# --------------------------------------------------------------------------

ECO_TESTS := $(ECO)/tests

# The cone search must fail on a netlist with no new register (1.0's own),
# and the start-cell check on a database with one start register moved.
.PHONY: test-eco-bad
test-eco-bad: $(ECO_FLOW)/scan.odb
	@mkdir -p $(ECO_TESTS)
	cp $(ECO_FLOW)/registers_start.txt $(ECO_TESTS)/
	ECO_DIR=$(ECO_TESTS) ECO_NETLIST=$(dir $(ECO_START))synth.v yosys -c eco/cones.tcl > $(ECO_TESTS)/cones.log 2>&1; test $$? -ne 0
	grep -q 'cones: the netlist has no register that the database lacks' $(ECO_TESTS)/cones.log
	BAD_INPUT=$(ECO_FLOW)/scan.odb BAD_OUTPUT=$(ECO_TESTS)/moved.odb BAD_NAME=$(ECO_TESTS)/moved.txt \
	  $(OPENROAD) tests/cases/eco_bad/move_cell.tcl > $(ECO_TESTS)/moved.log 2>&1
	ECO_DIR=$(ECO_FLOW) CHECK_LAYOUT=$(ECO_TESTS)/moved.odb $(OPENROAD) eco/check_start.tcl \
	  > $(ECO_TESTS)/check_start.log 2>&1; test $$? -ne 0
	grep -qF "MISS  start cell moved $$(cat $(ECO_TESTS)/moved.txt) from" $(ECO_TESTS)/check_start.log
	@echo "test-eco-bad: the cone search failed on 1.0's netlist, the start-cell check on a moved register"
