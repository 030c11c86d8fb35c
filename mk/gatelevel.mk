# ==========================================================================
# gatelevel.mk  Gate-level bench runs from many start states
# ==========================================================================

NETLIST     ?= $(FLOW)/final.v
GATELEVEL   ?= build/gatelevel
START_SEEDS ?= 8
START_TESTS ?= nocommit
START_CASES := tests/cases/start_states
START_SIM   := scripts/start_states.py scripts/start_states_tb.sv scripts/design_periods.py $(DESIGN) \
               $(wildcard $(START_CASES)/*.txt)

.PHONY: start-states test-start-states-bad

# All ones, START_SEEDS random starts with either divider phase, and every
# recorded start state:
#   make start-states NETLIST=build/flow2/final.v
start-states: $(NETLIST) $(START_SIM)
	python3 scripts/start_states.py --netlist $(NETLIST) --out $(GATELEVEL)/start_states \
	  --seeds $(START_SEEDS) --dividers 0,1 --tests $(START_TESTS) --design $(DESIGN)

# The runs must fail on a netlist whose bb_valid input is tied high.
test-start-states-bad: $(NETLIST) $(START_SIM) $(START_CASES)/stuck_valid.py
	@mkdir -p $(GATELEVEL)/bad
	python3 $(START_CASES)/stuck_valid.py $(NETLIST) $(GATELEVEL)/bad/stuck_valid.v
	python3 scripts/start_states.py --netlist $(GATELEVEL)/bad/stuck_valid.v --out $(GATELEVEL)/bad \
	  --seeds 1 --no-ones --states none --tests nocommit --design $(DESIGN) > $(GATELEVEL)/bad/run.log 2>&1; \
	  test $$? -ne 0
	grep -q '^MISS  nocommit.seed1: ERROR .* scoreboard: ' $(GATELEVEL)/bad/run.log
	grep -q '^START STATES FAIL$$' $(GATELEVEL)/bad/run.log
	@echo "test-start-states-bad: the runs failed with bb_valid stuck high"
