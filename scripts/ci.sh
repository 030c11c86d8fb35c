#!/usr/bin/env bash
# ==============================================================================
# ci.sh  Integration checks run on every landing
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW:-build/flow}
source scripts/steps.sh

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------

cases_match() {
  rm -rf build/ci/cases
  mkdir -p build/ci/cases
  DDC_CASES_DIR=build/ci/cases python3 model/gen_cases.py >/dev/null || return 1
  local generated
  for generated in build/ci/cases/*; do
    diff -rq "$generated" "tests/cases/$(basename "$generated")" || return 1
  done
}

# ------------------------------------------------------------------------------
# Flow through the scan stitch, in the background
# ------------------------------------------------------------------------------

# The flow is mostly single-threaded up to the stitch, and the sign-off
# checks of the sources use the other cores, so the two run side by side.
# The flow's output is shown when its step is judged, below.
mkdir -p build/ci
rm -f build/ci/flow.rc
(
  start=$SECONDS
  make FLOW="$flow" ci-flow > build/ci/flow.log 2>&1
  rc=$?
  echo "ci-flow: $((SECONDS - start)) s, exit $rc" >> build/ci/flow.log
  echo $rc > build/ci/flow.rc
) &
flow_job=$!

flow_result() {
  wait "$flow_job"
  cat build/ci/flow.log
  [ "$(cat build/ci/flow.rc 2>/dev/null)" = 0 ]
}

step model-checks python3 model/test_model.py
step cases-regenerated cases_match

# ------------------------------------------------------------------------------
# Release 1.1: the patched copy, its model and cases
# ------------------------------------------------------------------------------

eco=build/eco

eco_cases_match() {
  rm -rf build/ci/eco-cases
  mkdir -p build/ci/eco-cases
  DDC_CASES_DIR=build/ci/eco-cases python3 "$eco/src/model/gen_cases.py" >/dev/null || return 1
  local generated
  for generated in build/ci/eco-cases/*; do
    diff -rq "$generated" "$eco/src/tests/cases/$(basename "$generated")" || return 1
  done
}

# The 150 MHz grade's cases come from 1.1's generator at clk_adc 6667 ps.
g150_cases_match() {
  rm -rf build/ci/g150-cases
  mkdir -p build/ci/g150-cases
  DDC_CASES_DIR=build/ci/g150-cases python3 "$eco/src/model/gen_cases.py" --period 6667 >/dev/null || return 1
  diff -rq build/ci/g150-cases tests/cases/g150
}

step eco-source make ECO="$eco" eco-source
step eco-model-checks python3 "$eco/src/model/test_model.py"
step eco-cases-regenerated eco_cases_match
step g150-cases-regenerated g150_cases_match

# The 150 MHz grade's copy, the locked bench on its RTL with its cases, its
# half-band and lane offsets against release 1.1's, and the offsets' bad
# variants
g150=build/g150
step g150-source make G150="$g150" g150-source
step g150-bench signoff run signoff/ddc_150.toml -D grade="$g150" --only design,bench --out build/ci/g150-signoff
step g150-halfband-check make G150="$g150" g150-halfband-check
step g150-offsets-check make G150="$g150" g150-offsets-check
step g150-offsets-check-bad make G150="$g150" test-g150-offsets-check-bad

# The function checks of release 1.1 run beside those of 1.0.
rm -f build/ci/eco-signoff.rc
(
  signoff run signoff/ddc_eco.toml --only design,bench,mutants,coverage --out build/ci/eco-signoff \
    > build/ci/eco-signoff.log 2>&1
  echo $? > build/ci/eco-signoff.rc
) &
eco_function_job=$!

eco_function_result() {
  wait "$eco_function_job"
  cat build/ci/eco-signoff.log
  [ "$(cat build/ci/eco-signoff.rc 2>/dev/null)" = 0 ]
}

# ------------------------------------------------------------------------------
# Sign-off of the sources
# ------------------------------------------------------------------------------

step signoff-function signoff run signoff/ddc.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff
step bench-bad make test-bench-bad
step four-state make four-state test-four-state-bad
step reset-reach make reset-reach
step reset-reach-eco make ROOT="$eco/src" reset-reach
step reset-reach-g150 make ROOT="$g150/src" reset-reach
step reset-reach-bad make test-reset-reach-bad
step eco-verdict make test-eco-verdict
step antenna-strict-bad make test-antenna-strict-bad
step eco-signoff-function eco_function_result
step eco-bench-bad "$eco/src/tb/bad_bench.sh" sat_every_output "$PWD/build/ci/eco-bench-bad"
step eco-bench-bad-reset "$eco/src/tb/bad_bench.sh" sat_ring_clear "$PWD/build/ci/eco-bench-bad"

# ------------------------------------------------------------------------------
# Flow through the scan stitch, and its checks
# ------------------------------------------------------------------------------

step flow flow_result
step signoff-early signoff run signoff/ddc.toml --early "$flow/stitch.odb" --out build/ci/early

summary
