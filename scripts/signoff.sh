#!/usr/bin/env bash
# ==============================================================================
# signoff.sh  Full sign-off run and the project's own checks
# ==============================================================================
# Builds release 1.0 to GDS and release 1.1's ECO on it, judges both layouts
# with the sign-off command and runs the project's own checks on each.
#
#   RECORD=1   both sign-off runs write their figures to runs/signoff.csv
#   RELEASE=1  both sign-off runs apply the release bars (signoff run
#              --release): nothing may be open, and the figures are compared
#              with runs/signoff.csv, which a release run does not write
#   ONLY_ECO=1 judges and checks release 1.1's layout alone, for a run on a
#              build folder whose 1.0 layout is current and was judged before
#              (1.0's sign-off run and its own checks are left out)
#
# The own checks run in lanes beside the ECO and the sign-off runs, each lane
# a background shell at low priority with its log in build/logs/lane_*.log;
# a lane whose checks read sign-off's parasitics or report waits for that
# run to end.
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW:-build/flow}
eco=${ECO:-build/eco}
eco_flow=$eco/flow
logs=build/logs
source scripts/steps.sh

if [ -n "${RELEASE:-}" ] && [ -n "${RECORD:-}" ]; then
  echo "signoff.sh: a release run compares its figures with runs/signoff.csv and writes none: give RECORD=1 or RELEASE=1"
  exit 2
fi
judge_flags=()
[ -n "${RECORD:-}" ] && judge_flags+=(--record)
[ -n "${RELEASE:-}" ] && judge_flags+=(--release)

mkdir -p "$logs"

source scripts/lanes.sh

eco_loop_closed() {
  cat "$flow/reports/eco_loop.txt"
  [ ! -f "$flow/eco_loop.failed" ]
}

# ------------------------------------------------------------------------------
# Layouts and sign-off
# ------------------------------------------------------------------------------

# Release 1.1's patched sources and their synthesis need nothing of 1.0's
# layout, and are built beside its flow.
make ECO="$eco" eco-synth > "$logs/eco_synth.log" 2>&1 &
eco_synth=$!

step flow make FLOW="$flow" gds
step eco-synth joined $eco_synth "$logs/eco_synth.log"
[ "$failed" -eq 0 ] || { summary; exit 1; }

# Release 1.0 is judged while the ECO of release 1.1 is built on its layout.
# SIGNOFF OPEN exits 0 with every failure on the pending list; only SIGNOFF
# PASS signs a release off.
[ -z "${ONLY_ECO:-}" ] && judge signoff/ddc.toml "$logs/signoff_ddc.log"
step eco-loop eco_loop_closed
[ -z "${ONLY_ECO:-}" ] && own_checks "" "$flow" build/signoff/ddc "$logs/signoff_ddc.log" design.json rtl ""

# The ECO's start extraction (a parasitics run of its own) goes beside its
# first stages.
step eco-layout make -j2 FLOW="$flow" ECO="$eco" eco-gds

if [ -f "$eco_flow/final.gds" ]; then
  judge signoff/ddc_eco.toml "$logs/signoff_ddc_eco.log"
  own_checks eco- "$eco_flow" build/signoff/ddc-eco "$logs/signoff_ddc_eco.log" "$eco/design.json" \
    "$eco/src/rtl" "$eco/src/tests/cases"
  step eco-stage-bad nice -n 10 make FLOW="$flow" ECO="$eco" test-eco-bad
fi

[ -z "${ONLY_ECO:-}" ] && step signoff-run verdict "$logs/signoff_ddc.log"
[ -f "$eco_flow/final.gds" ] && step eco-signoff-run verdict "$logs/signoff_ddc_eco.log"
join_lanes

recorded_both() {
  { [ -n "${ONLY_ECO:-}" ] || grep -q '^ddc,' runs/signoff.csv; } && grep -q '^ddc-eco,' runs/signoff.csv
}
[ -n "${RECORD:-}" ] && step record-both recorded_both

summary
