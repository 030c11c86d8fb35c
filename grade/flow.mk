# ==========================================================================
# flow.mk  Layout and routed trials of the 150 MHz grade
# ==========================================================================

# The flow runs in the patched copy as it does in the project, with the
# copy's build/flow in the grade's build folder.
G150_FLOW := $(G150)/flow
G150_MAKE := flock $(G150_LOCK) $(MAKE) -C $(G150_SRC) FLOW=build/flow

.PHONY: g150-synth g150-route g150-gds g150-trial g150-classes

g150-synth: $(G150_SRC)/applied
	$(G150_MAKE) synth

g150-route: $(G150_SRC)/applied
	$(G150_MAKE) build/flow/antenna.odb

g150-gds: $(G150_SRC)/applied
	$(G150_MAKE) gds

# --------------------------------------------------------------------------
# Setup classes
# --------------------------------------------------------------------------

# Sign-off's extraction and timing of a routed database under the grade's
# constraints, and its setup endpoints by class. A failing verdict is the
# content here; a run that stops (exit 2) or leaves no parasitics fails.
define setup_classes
	@mkdir -p $(2)
	signoff run signoff/ddc_150.toml -D grade=$(G150) -D layout=$(1) --only timing --out $(2)/signoff > $(2)/signoff.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SIGNOFF|        fail)' $(2)/signoff.log; test $$status -le 1
	python3 scripts/timing_tables.py setup --database $(1) --signoff-parasitics $(2)/signoff/parasitics \
	  --signoff-report $(2)/signoff/report.json --sdc-func $(G150_SRC)/sdc/ddc_func.sdc \
	  --sdc-shift $(G150_SRC)/sdc/ddc_shift.sdc --out $(2) --jobs 6 \
	  > $(2)/classes.log 2>&1 || { tail -20 $(2)/classes.log; exit 1; }
	@sed -n '/^1 Endpoints by class/,/^3 Worst path/p' $(2)/setup_classes.txt
endef

# Release 1.1's routed layout, timed as the grade
G150_BEFORE ?= build/eco/flow/final.odb

g150-classes: $(G150_SRC)/applied
	$(call setup_classes,$(G150_BEFORE),$(G150)/classes_1.1)

# A routed trial: the grade's layout after detailed routing, before its
# antenna repair and its rounds of extraction and repair
G150_TRIAL ?= $(G150_FLOW)/route.odb

.PHONY: g150-trial-timing

g150-trial: g150-route
	$(MAKE) G150=$(G150) G150_TRIAL=$(G150_TRIAL) g150-trial-timing

g150-trial-timing:
	$(call setup_classes,$(G150_TRIAL),$(G150)/trial)

# --------------------------------------------------------------------------
# Full run
# --------------------------------------------------------------------------

# The grade to GDS, its sign-off and the project's own checks on its
# layout; RECORD=1 has the full run write runs/signoff.csv, and RELEASE=1
# adds a run under the release bars after it
.PHONY: signoff-150

signoff-150:
	G150=$(G150) RECORD=$(RECORD) RELEASE=$(RELEASE) scripts/signoff_150.sh
