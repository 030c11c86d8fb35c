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

step model-checks python3 model/test_model.py
step cases-regenerated cases_match

# ------------------------------------------------------------------------------
# Sign-off of the sources
# ------------------------------------------------------------------------------

step signoff-function signoff run signoff/ddc.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff
step bench-bad make test-bench-bad
step four-state make four-state test-four-state-bad
step eco-verdict make test-eco-verdict

# ------------------------------------------------------------------------------
# Flow through global placement, and its checks
# ------------------------------------------------------------------------------

step flow make FLOW="$flow" ci-flow
step signoff-early signoff run signoff/ddc.toml --early "$flow/global_place.odb" --out build/ci/early

summary
