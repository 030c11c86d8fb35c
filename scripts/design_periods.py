#!/usr/bin/env python3
# ==========================================================================
# design_periods.py  clk_adc and clk_dec periods from the design description
# ==========================================================================

import json
from pathlib import Path

DESIGN = Path(__file__).resolve().parent.parent / "design.json"


# Periods are kept in whole picoseconds, the benches' time step. A period
# with a finer fraction is refused rather than rounded, so that every run
# uses the figure that the description gives.
def clock_periods(path):
    """The clk_adc and clk_dec periods in ps; ValueError if the description lacks them."""
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ValueError(f"cannot read the design description {path}: {error}")
    entries = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_adc"]
    if len(entries) != 1:
        raise ValueError(f"{path}: {len(entries)} clk_adc entries in clocks, expected one")
    period_ns = entries[0].get("period_ns")
    if isinstance(period_ns, bool) or not isinstance(period_ns, (int, float)) or period_ns <= 0:
        raise ValueError(f"{path}: clk_adc period_ns is {period_ns!r}, expected a positive number")
    adc_ps = round(period_ns * 1000)
    if abs(adc_ps - period_ns * 1000) > 1e-6:
        raise ValueError(f"{path}: clk_adc period {period_ns} ns is not a whole number of picoseconds")
    return {"clk_adc": adc_ps, "clk_dec": 2 * adc_ps}


def period_line(periods):
    return "period: " + ", ".join(f"{name} {value / 1000:.3f} ns" for name, value in periods.items())
