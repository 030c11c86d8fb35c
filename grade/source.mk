# ==========================================================================
# source.mk  Patched sources of the 150 MHz grade
# ==========================================================================

# Release 2.0 is release 1.1 laid out again at 150 MHz. Its sources are the
# whole project with eco/*.patch and then grade/*.patch applied, in a copy
# under build/g150/src, so that 1.0 and 1.1 keep building from files that
# stay as released. The grade's cases replace 1.1's in the copy under the
# same test names, and the grade's feed points replace 1.0's. The copy's
# build folder is the grade's, so that the flow runs in the copy as it does
# in the project.
G150         ?= build/g150
G150_SRC     := $(G150)/src
# A trial may take fewer of the grade's patches (G150_GRADE=grade/1-flow.patch).
G150_GRADE   ?= $(sort $(wildcard grade/*.patch))
G150_PATCHES := $(ECO_PATCHES) $(G150_GRADE)
G150_COPIED  := Makefile mk rtl model tb design.json flow sdc scripts signoff eco grade
G150_CASES   := tests/cases/g150
G150_DESIGN  := $(G150)/design.json
G150_KEYS    := $(G150)/keys

G150_INPUTS_source := grade/source.mk eco/design_json.py $(G150_PATCHES) \
                      $(sort $(shell find $(G150_COPIED) tests/cases -type f 2>/dev/null))

$(eval $(call stage_key,source,$(G150_INPUTS_source),$(G150_KEYS)))

.PHONY: g150-source

g150-source: $(G150_SRC)/applied

# A flow running in the copy holds its lock, and the copy is never made
# again under it.
G150_LOCK := $(G150)/src.lock

$(G150_SRC)/applied: $(G150_KEYS)/source.key
	@mkdir -p $(G150)
	@flock -n $(G150_LOCK) true || { echo "g150-source: a flow runs in $(G150_SRC)"; exit 1; }
	rm -rf $(G150_SRC)
	mkdir -p $(G150_SRC)/tests/cases
	cp -r $(G150_COPIED) $(G150_SRC)/
	find tests/cases -mindepth 1 -maxdepth 1 ! -name g150 -exec cp -r {} $(G150_SRC)/tests/cases/ \;
	for patch in $(G150_PATCHES); do \
	  patch -p1 -s -N -d $(G150_SRC) < $$patch || exit 1; \
	done
	! find $(G150_SRC) -name '*.rej' -o -name '*.orig' | grep .
	test ! -d $(G150_CASES) || cp -r $(G150_CASES)/. $(G150_SRC)/tests/cases/
	test ! -f signoff/ddc_150.power.toml || cp signoff/ddc_150.power.toml $(G150_SRC)/signoff/ddc.power.toml
	python3 eco/design_json.py $(G150_SRC)/design.json --root $(G150_SRC) --out $(G150_DESIGN)
	ln -s $(abspath $(G150)) $(G150_SRC)/build
	touch $@

# --------------------------------------------------------------------------
# Half-band check
# --------------------------------------------------------------------------

# The grade's half-band must give release 1.1's outputs one clk_adc cycle
# later. Release 1.1 leaves rtl/halfband.sv as 1.0 had it, so rtl/ is the
# reference, renamed to sit beside the copy's module.
G150_HB_CHECK := $(G150)/halfband_check

.PHONY: g150-halfband-check

g150-halfband-check: $(G150_SRC)/applied
	@mkdir -p $(G150_HB_CHECK)
	sed 's/^module halfband (/module halfband_released (/' rtl/halfband.sv > $(G150_HB_CHECK)/halfband_released.sv
	verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module halfband_check_tb \
	  --Mdir $(G150_HB_CHECK)/obj -o check grade/halfband_check_tb.sv $(G150_HB_CHECK)/halfband_released.sv \
	  $(G150_SRC)/rtl/halfband.sv $(G150_SRC)/rtl/carry_save_tree.sv $(G150_SRC)/rtl/flag_copy.sv \
	  > $(G150_HB_CHECK)/build.log 2>&1 || { tail -20 $(G150_HB_CHECK)/build.log; exit 1; }
	$(G150_HB_CHECK)/obj/check | tee $(G150_HB_CHECK)/check.log
	grep -qx 'HALFBAND CHECK PASS' $(G150_HB_CHECK)/check.log
