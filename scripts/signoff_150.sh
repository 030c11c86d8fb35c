#!/usr/bin/env bash
# ==============================================================================
# signoff_150.sh  Full run of the 150 MHz grade
# ==============================================================================
# Builds the grade's copy and its layout to GDS, judges it with the sign-off
# command and runs the project's own checks on it, in lanes as for 1.0. The
# checks run in the copy, whose constraints, settings, design description
# and cases are the grade's.
set -uo pipefail
cd "$(dirname "$0")/.."

root=$PWD
g150=${G150:-build/g150}
logs=$root/$g150/logs
judge_log=$logs/signoff_ddc_150.log
# The hold table, clock report and views read sign-off's parasitics and
# slacks from a timing run of their own, which ends long before the full
# run's DRC does, so that the lanes run beside it and the whole run stays
# within its six hours.
timing_log=$logs/timing_ddc_150.log
timed=$root/build/signoff/ddc-150-timing
release_log=$logs/release_ddc_150.log
source scripts/steps.sh

judge_flags=()
mkdir -p "$logs"
source scripts/lanes.sh

# ------------------------------------------------------------------------------
# Layout and sign-off
# ------------------------------------------------------------------------------

step source make G150="$g150" g150-source
step flow make G150="$g150" g150-gds
[ -f "$g150/flow/final.gds" ] || { summary; exit 1; }

# RELEASE=1 adds a run under the release bars once the full run has ended.
# The two side by side did not fit the machine's 48 GiB beside the timing
# run and the lanes: in r31 the kernel stopped the full run for want of
# memory 690 s in, while both runs' DRC was running. RECORD=1 has the full
# run write its figures to runs/signoff.csv, which the release run then
# compares with.
[ -n "${RECORD:-}" ] && judge_flags=(--record)
if [ -n "${RELEASE:-}" ]; then
  judge_then signoff/ddc_150.toml "$judge_log" "$release_log" -D grade="$g150" -- \
    --release --out "$root/build/signoff/ddc-150-release"
else
  judge signoff/ddc_150.toml "$judge_log" -D grade="$g150"
fi
judge_flags=()
judge signoff/ddc_150.toml "$timing_log" -D grade="$g150" --only timing --out "$timed"

# ------------------------------------------------------------------------------
# Own checks, in the copy
# ------------------------------------------------------------------------------

cd "$g150/src"
flow=build/flow

eco_loop_closed() {
  cat "$flow/reports/eco_loop.txt"
  [ ! -f "$flow/eco_loop.failed" ]
}

step eco-loop eco_loop_closed
own_checks g150- "$flow" "$timed" "$timing_log" design.json rtl tests/cases

step signoff-timing verdict "$timing_log"
step signoff-run verdict "$judge_log"
[ -z "${RELEASE:-}" ] || step signoff-release verdict "$release_log"
join_lanes
summary
