# ==========================================================================
# source.mk  Patched sources and synthesis of release 1.1
# ==========================================================================

# Release 1.1 is a functional ECO on the 1.0 layout. Its RTL, model, bench
# and cases are 1.0's with the patches below applied, in a copy under
# build/, so that 1.0 keeps building from rtl/ unchanged.
ECO          ?= build/eco
ECO_SRC      := $(ECO)/src
ECO_FLOW     := $(ECO)/flow
ECO_KEYS     := $(ECO_FLOW)/keys
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := rtl model tb tests/cases design.json flow sdc
ECO_DESIGN   := $(ECO)/design.json

ECO_INPUTS_source := eco/source.mk eco/design_json.py $(ECO_PATCHES) \
                     $(sort $(shell find $(ECO_COPIED) -type f 2>/dev/null))
ECO_INPUTS_synth  := $(ECO_INPUTS_source)

$(eval $(call stage_key,source,$(ECO_INPUTS_source),$(ECO_KEYS)))
$(eval $(call stage_key,synth,$(ECO_INPUTS_synth),$(ECO_KEYS)))

.PHONY: eco-source eco-synth

eco-source: $(ECO_SRC)/applied
eco-synth: $(ECO_FLOW)/synth.v

# --------------------------------------------------------------------------
# Patched copy
# --------------------------------------------------------------------------

$(ECO_SRC)/applied: $(ECO_KEYS)/source.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb design.json flow sdc $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -N -d $(ECO_SRC) < $$patch || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	python3 eco/design_json.py $(ECO_SRC)/design.json --root $(ECO_SRC) --out $(ECO_DESIGN)
	touch $@

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# 1.0's synthesis script, settings and kit files, run in the copy
$(ECO_FLOW)/synth.v: $(ECO_SRC)/applied $(ECO_KEYS)/synth.key
	@mkdir -p $(ECO_FLOW)/logs
	cd $(ECO_SRC) && FLOW_DIR=$(abspath $(ECO_FLOW)) yosys -c flow/synth.tcl > $(abspath $(ECO_FLOW))/logs/synth.log 2>&1 \
	  || { tail -30 $(abspath $(ECO_FLOW))/logs/synth.log; exit 1; }
	@test -s $@
