# ==========================================================================
# integration.mk  Pin and timing tables of the integration notes
# ==========================================================================

PIN_LAYOUT  ?= $(FLOW)/final.odb
INTEGRATION ?= build/integration
PIN_CASE    := tests/cases/floorplan_bad

.PHONY: pin-table test-pin-table-bad

# Prints the table of pin groups and supply straps, and fails on a group
# that is not on its edge and layer in flow/settings.tcl.
pin-table: $(PIN_LAYOUT)
	@mkdir -p $(INTEGRATION)
	CHECK_LAYOUT=$(PIN_LAYOUT) PIN_TABLE=$(INTEGRATION)/pin_table.txt $(OPENROAD) scripts/pin_table.tcl

# The table must fail on a layout with hop_strobe on the east edge and on
# settings that list it there, and pass on the same layout before the move.
test-pin-table-bad: $(FLOW)/stitch.odb scripts/pin_table.tcl $(PIN_CASE)/produce.sh
	@mkdir -p $(INTEGRATION)/tests
	FLOW_DIR=$(FLOW) $(PIN_CASE)/produce.sh --check $(INTEGRATION)/tests
	CHECK_LAYOUT=$(FLOW)/stitch.odb $(OPENROAD) scripts/pin_table.tcl > $(INTEGRATION)/tests/pin_good.log 2>&1
	CHECK_LAYOUT=$(INTEGRATION)/tests/floorplan_bad.def $(OPENROAD) scripts/pin_table.tcl \
	  > $(INTEGRATION)/tests/pin_layout.log 2>&1; test $$? -ne 0
	grep -q '^MISS  hop_strobe: hop_strobe on the east edge, settings west$$' $(INTEGRATION)/tests/pin_layout.log
	CHECK_LAYOUT=$(FLOW)/stitch.odb CHECK_SETTINGS=$(INTEGRATION)/tests/settings.tcl \
	  $(OPENROAD) scripts/pin_table.tcl > $(INTEGRATION)/tests/pin_settings.log 2>&1; test $$? -ne 0
	grep -q '^MISS  hop_strobe: hop_strobe on the west edge, settings east$$' $(INTEGRATION)/tests/pin_settings.log
	@echo "test-pin-table-bad: the table failed on hop_strobe's wrong edge in the layout and in the settings"

# --------------------------------------------------------------------------
# Clock and port timing tables
# --------------------------------------------------------------------------

PORT_GROUPS := scripts/port_groups.txt
PORTS_CASE  := tests/cases/ports_bad
PORTS_TESTS := $(INTEGRATION)/tests/ports

.PHONY: integration-tables test-integration-tables-bad

# Insertion delays, the bb_clk window and the worst slack by port group, in
# the notes' table layout, from one session per mode and corner
integration-tables:
	python3 scripts/timing_tables.py ports --database $(DATABASE) --out $(INTEGRATION)/tables \
	  --groups $(PORT_GROUPS) $(SPEF_OPTION) $(WIRE_OPTION)

# The tables must fail on a group list that drops hop_strobe, names a group
# of no port and asks for a hold path from adc_rst_n in function, which the
# constraints cut, and on nothing else.
test-integration-tables-bad:
	@mkdir -p $(PORTS_TESTS)
	python3 scripts/timing_tables.py ports --database $(DATABASE) --out $(PORTS_TESTS) \
	  --groups $(PORTS_CASE)/port_groups.txt $(SPEF_OPTION) $(WIRE_OPTION) > $(PORTS_TESTS)/tables.log 2>&1; \
	  test $$? -ne 0
	grep -qx 'FAIL  port hop_strobe is in no group of $(PORTS_CASE)/port_groups.txt' $(PORTS_TESTS)/tables.log
	grep -qx 'FAIL  group hop_pulse matches no port' $(PORTS_TESTS)/tables.log
	grep -qx 'FAIL  adc_rst_n has no constrained hold path in func at slow, typ, fast' $(PORTS_TESTS)/tables.log
	test $$(grep -c '^FAIL' $(PORTS_TESTS)/tables.log) -eq 3
	@echo "test-integration-tables-bad: the tables failed on the missing port, the empty group and the cut hold path"
