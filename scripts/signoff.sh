#!/usr/bin/env bash
# ==============================================================================
# signoff.sh  Full sign-off run and the project's own checks
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW:-build/flow}
eco=${ECO:-build/eco}
eco_flow=$eco/flow
source scripts/steps.sh

# ------------------------------------------------------------------------------
# Sign-off command, both releases side by side
# ------------------------------------------------------------------------------

# Release 1.0 is judged while the ECO of release 1.1 is built on its layout,
# and 1.1 as soon as its layout exists. SIGNOFF OPEN exits 0 with every
# failure on the pending list; only SIGNOFF PASS signs a release off.
mkdir -p build/logs
signoff run signoff/ddc.toml ${RECORD:+--record} > build/logs/signoff_ddc.log 2>&1 &
release_1_0=$!

step eco-layout make FLOW="$flow" ECO="$eco" eco-gds

signoff run signoff/ddc_eco.toml ${RECORD:+--record} > build/logs/signoff_ddc_eco.log 2>&1 &
release_1_1=$!

verdict() {
  wait "$1"
  local code=$?
  tail -3 "$2"
  return $code
}

# ------------------------------------------------------------------------------
# Own checks of a layout
# ------------------------------------------------------------------------------

# The checks read a built layout and never remake it: an ECO's folder is
# also the target of 1.0's stage rules once FLOW names it.
layout_make() {
  local layout=$1
  shift
  make FLOW="$layout" -o "$layout/final.odb" -o "$layout/final.gds" -o "$layout/final.def" \
    -o "$layout/final.v" "$@"
}

# Arguments: step prefix, flow folder, sign-off output folder, design
# description, RTL folder, case folder.
own_checks() {
  local prefix=$1 layout=$2 judged=$3 design=$4 rtl=$5 cases=$6
  local spef=$judged/parasitics
  local sim=build/sim/$prefix timing=build/timing/$prefix

  step ${prefix}power-sources layout_make "$layout" check-power-sources
  step ${prefix}floorplan layout_make "$layout" FLOORPLAN_DB="$flow/floorplan.odb" check-floorplan-final
  step ${prefix}routing layout_make "$layout" check-routing
  step ${prefix}gds layout_make "$layout" check-gds
  step ${prefix}scan-shift layout_make "$layout" SIM="$sim" scan-shift
  step ${prefix}four-state python3 scripts/four_state.py --rtl "$rtl" --out "$sim/four_state"
  step ${prefix}start-states python3 scripts/start_states.py --netlist "$layout/final.v" \
    --out "build/gatelevel/$prefix/start_states" --seeds 8 --dividers 0,1 --tests nocommit \
    --design "$design" ${cases:+--cases "$cases"}
  step ${prefix}hold-table layout_make "$layout" TIMING="$timing" SIGNOFF_SPEF="$spef" hold-table
  step ${prefix}clock-report layout_make "$layout" TIMING="$timing" SIGNOFF_SPEF="$spef" clock-report
  step ${prefix}views layout_make "$layout" SIGNOFF_SPEF="$spef" SIGNOFF_REPORT="$judged/report.json" views
}

# The checks must fail on bad inputs made from the layout.
bad_input_checks() {
  local prefix=$1 layout=$2
  local sim=build/sim/$prefix timing=build/timing/$prefix

  step ${prefix}routing-bad layout_make "$layout" LAYOUT_TESTS="build/layout/$prefix/tests" test-check-routing-bad
  step ${prefix}gds-bad layout_make "$layout" LAYOUT_TESTS="build/layout/$prefix/tests" test-check-gds-bad
  step ${prefix}scan-shift-bad layout_make "$layout" SIM="$sim" test-scan-shift-bad
  step ${prefix}start-states-bad layout_make "$layout" GATELEVEL="build/gatelevel/$prefix" test-start-states-bad
  step ${prefix}hold-table-bad layout_make "$layout" TIMING="$timing" test-hold-table-bad
  step ${prefix}clock-report-bad layout_make "$layout" TIMING="$timing" test-clock-report-bad
  step ${prefix}views-bad layout_make "$layout" test-views-bad
}

# ------------------------------------------------------------------------------
# Release 1.0
# ------------------------------------------------------------------------------

step signoff-run verdict $release_1_0 build/logs/signoff_ddc.log

eco_loop_closed() {
  cat "$flow/reports/eco_loop.txt"
  [ ! -f "$flow/eco_loop.failed" ]
}
step eco-loop eco_loop_closed

own_checks "" "$flow" build/signoff/ddc design.json rtl ""
step four-state-bad make test-four-state-bad
bad_input_checks "" "$flow"

# ------------------------------------------------------------------------------
# Release 1.1
# ------------------------------------------------------------------------------

step eco-signoff-run verdict $release_1_1 build/logs/signoff_ddc_eco.log
own_checks eco- "$eco_flow" build/signoff/ddc-eco "$eco/design.json" "$eco/src/rtl" "$eco/src/tests/cases"
bad_input_checks eco- "$eco_flow"
step eco-stage-bad make FLOW="$flow" ECO="$eco" test-eco-bad

recorded_both() {
  grep -q '^ddc,' runs/signoff.csv && grep -q '^ddc-eco,' runs/signoff.csv
}
[ -n "${RECORD:-}" ] && step record-both recorded_both

summary
