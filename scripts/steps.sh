# ==============================================================================
# steps.sh  Step runner shared by the CI and sign-off scripts
# ==============================================================================

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "==== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

summary() {
  echo
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
