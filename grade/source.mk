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

# --------------------------------------------------------------------------
# Lane offset check
# --------------------------------------------------------------------------

# The grade's lane offsets settle one edge later than release 1.1's, and
# every output must equal 1.1's outside that cycle. rtl/hop_ctrl.sv is 1.1's,
# renamed to sit beside the copy's module. G150_OFF_RTL names another
# module under check, as the bad variants below do.
G150_OFF_CHECK ?= $(G150)/offsets_check
G150_OFF_RTL   ?= $(G150_SRC)/rtl/hop_ctrl.sv

.PHONY: g150-offsets-check test-g150-offsets-check-bad

g150-offsets-check: $(G150_SRC)/applied
	@mkdir -p $(G150_OFF_CHECK)
	sed 's/^module hop_ctrl (/module hop_ctrl_released (/' rtl/hop_ctrl.sv > $(G150_OFF_CHECK)/hop_ctrl_released.sv
	verilator --binary --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --top-module offsets_check_tb \
	  --Mdir $(G150_OFF_CHECK)/obj -o check grade/offsets_check_tb.sv $(G150_OFF_CHECK)/hop_ctrl_released.sv \
	  $(G150_OFF_RTL) > $(G150_OFF_CHECK)/build.log 2>&1 || { tail -20 $(G150_OFF_CHECK)/build.log; exit 1; }
	$(G150_OFF_CHECK)/obj/check +verilator+seed+1 | tee $(G150_OFF_CHECK)/check.log
	grep -qx 'OFFSETS CHECK PASS' $(G150_OFF_CHECK)/check.log

# Bad variants of the copy's module: no carry into the high half of 3F, no
# carry in at the low half of 7F, and the low half of 5F taken straight
# from its adder, so one edge ahead of its carry. Each must fail the check.
G150_OFF_BAD := $(G150)/offsets_check_bad

test-g150-offsets-check-bad: $(G150_SRC)/applied
	@mkdir -p $(G150_OFF_BAD)
	sed '/offset3 <=/s/ + 16.(low3\[16\])//' $(G150_SRC)/rtl/hop_ctrl.sv > $(G150_OFF_BAD)/no_carry3.sv
	sed '/low7 *<=/s/ + 17.d1//' $(G150_SRC)/rtl/hop_ctrl.sv > $(G150_OFF_BAD)/no_carry_in7.sv
	sed '/offset5 <=/s/low5\[15:0\]}/times4[15:0] + stg_freq[15:0]}/' $(G150_SRC)/rtl/hop_ctrl.sv \
	  > $(G150_OFF_BAD)/early_low5.sv
	for variant in no_carry3 no_carry_in7 early_low5; do \
	  ! cmp -s $(G150_SRC)/rtl/hop_ctrl.sv $(G150_OFF_BAD)/$$variant.sv || { echo "$$variant: no change"; exit 1; }; \
	  if $(MAKE) --no-print-directory G150=$(G150) G150_OFF_CHECK=$(G150_OFF_BAD)/$$variant \
	       G150_OFF_RTL=$(G150_OFF_BAD)/$$variant.sv g150-offsets-check > $(G150_OFF_BAD)/$$variant.log 2>&1; then \
	    echo "$$variant: the check passed"; exit 1; \
	  fi; \
	  grep -qx 'OFFSETS CHECK FAIL' $(G150_OFF_BAD)/$$variant.log || { tail -20 $(G150_OFF_BAD)/$$variant.log; exit 1; }; \
	  grep '^offsets check: ' $(G150_OFF_BAD)/$$variant.log | sed "s/^/$$variant: /"; \
	done
	@echo "test-g150-offsets-check-bad: the check failed on every bad variant"
