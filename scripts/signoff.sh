#!/usr/bin/env bash
# ==============================================================================
# signoff.sh  Full sign-off run and the project's own checks
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW:-build/flow}
source scripts/steps.sh

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------

# SIGNOFF OPEN exits 0 with every failure on the pending list; only
# SIGNOFF PASS signs the block off.
step signoff-run signoff run signoff/ddc.toml ${RECORD:+--record}

# ------------------------------------------------------------------------------
# Own checks on the final layout
# ------------------------------------------------------------------------------

eco_loop_closed() {
  cat "$flow/reports/eco_loop.txt"
  [ ! -f "$flow/eco_loop.failed" ]
}
step eco-loop eco_loop_closed

step power-sources make FLOW="$flow" check-power-sources
step floorplan make FLOW="$flow" check-floorplan-final
step routing make FLOW="$flow" check-routing
step gds make FLOW="$flow" check-gds
step scan-shift make FLOW="$flow" scan-shift
step four-state make four-state
step start-states make FLOW="$flow" start-states
spef=build/signoff/ddc/parasitics
step hold-table make FLOW="$flow" SIGNOFF_SPEF="$spef" hold-table
step clock-report make FLOW="$flow" SIGNOFF_SPEF="$spef" clock-report
step views make FLOW="$flow" SIGNOFF_SPEF="$spef" SIGNOFF_REPORT=build/signoff/ddc/report.json views

# ------------------------------------------------------------------------------
# The checks on bad inputs
# ------------------------------------------------------------------------------

step routing-bad make FLOW="$flow" test-check-routing-bad
step gds-bad make FLOW="$flow" test-check-gds-bad
step scan-shift-bad make FLOW="$flow" test-scan-shift-bad
step four-state-bad make test-four-state-bad
step start-states-bad make FLOW="$flow" test-start-states-bad
step hold-table-bad make FLOW="$flow" test-hold-table-bad
step clock-report-bad make FLOW="$flow" test-clock-report-bad
step views-bad make FLOW="$flow" test-views-bad

summary
