# ==============================================================================
# lanes.sh  Sign-off runs and own checks in lanes, for the full runs
# ==============================================================================
# The caller sets logs (the lanes' log folder), judge_flags and flow, and
# sources scripts/steps.sh first.

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# A background job's end: its log is printed and its exit code returned.
joined() {
  wait "$1"
  local code=$?
  cat "$2"
  return $code
}

# A sign-off run in the background; its exit code lands in LOG.rc when it
# ends, which the lanes that read its parasitics or report wait for.
judge() {
  local config=$1 log=$2
  shift 2
  rm -f "$log.rc"
  ( signoff run "$config" "$@" "${judge_flags[@]}" > "$log" 2>&1; echo $? > "$log.rc" ) &
}

# Two sign-off runs of one configuration, one after the other in the
# background: the first with the common flags and judge_flags, the second
# with the common flags and those after "--". Each run's exit code lands in
# its LOG.rc.
judge_then() {
  local config=$1 first=$2 second=$3
  shift 3
  local common=() extra=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do common+=("$1"); shift; done
  [ $# -gt 0 ] && shift
  extra=("$@")
  rm -f "$first.rc" "$second.rc"
  (
    signoff run "$config" "${common[@]}" "${judge_flags[@]}" > "$first" 2>&1
    echo $? > "$first.rc"
    signoff run "$config" "${common[@]}" "${extra[@]}" > "$second" 2>&1
    echo $? > "$second.rc"
  ) &
}

verdict() {
  local log=$1
  until [ -f "$log.rc" ]; do sleep 30; done
  tail -3 "$log"
  return "$(cat "$log.rc")"
}

# Waits inside a lane for a sign-off run to end; the lane's later steps run
# whatever its verdict, since they judge the layout and not the verdict.
judged_after() {
  until [ -f "$1.rc" ]; do sleep 30; done
  echo "sign-off run ended with exit code $(cat "$1.rc"): $(tail -1 "$1")"
}

# At most this many of the lanes' steps run at once, for the machine's
# memory beside the layout and sign-off runs.
slots=5
slotted() {
  local i fd code
  while :; do
    for ((i = 1; i <= slots; i++)); do
      exec {fd}> "$logs/slot.$i"
      if flock -n "$fd"; then
        "$@"
        code=$?
        exec {fd}>&-
        return $code
      fi
      exec {fd}>&-
    done
    sleep 10
  done
}

# A lane: the named function's steps in order, in a shell of its own at
# nice 10, so that the layout and sign-off runs come first.
lane_jobs=()
lane() {
  local name=$1
  shift
  (
    renice -n 10 -p "$BASHPID" > /dev/null
    passed=0 failed=0 failures=()
    "$@"
    summary
  ) > "$logs/lane_$name.log" 2>&1 &
  lane_jobs+=("$name:$!")
}

join_lanes() {
  local entry
  for entry in "${lane_jobs[@]}"; do
    step "lane-${entry%%:*}" joined "${entry#*:}" "$logs/lane_${entry%%:*}.log"
  done
  lane_jobs=()
}

# The checks read a built layout and never remake it: an ECO's folder is
# also the target of 1.0's stage rules once FLOW names it.
layout_make() {
  local layout=$1
  shift
  make FLOW="$layout" -o "$layout/final.odb" -o "$layout/final.gds" -o "$layout/final.def" \
    -o "$layout/final.v" "$@"
}

# ------------------------------------------------------------------------------
# Own checks of a layout, by lane
# ------------------------------------------------------------------------------

# Arguments of every lane: step prefix, flow folder, sign-off output folder,
# sign-off log, design description, RTL folder, case folder.

lane_layout() {
  local prefix=$1 layout=$2
  step ${prefix}power-sources slotted layout_make "$layout" check-power-sources
  step ${prefix}floorplan slotted layout_make "$layout" FLOORPLAN_DB="$flow/floorplan.odb" check-floorplan-final
  step ${prefix}routing slotted layout_make "$layout" check-routing
  step ${prefix}gds slotted layout_make "$layout" check-gds
  step ${prefix}four-state slotted python3 scripts/four_state.py --rtl "$6" --out "build/sim/$prefix/four_state" \
    --design "$5"
  step ${prefix}routing-bad slotted layout_make "$layout" LAYOUT_TESTS="build/layout/$prefix/tests" test-check-routing-bad
  step ${prefix}gds-bad slotted layout_make "$layout" LAYOUT_TESTS="build/layout/$prefix/tests" test-check-gds-bad
  step ${prefix}macro-diodes slotted layout_make "$layout" LAYOUT_TESTS="build/layout/$prefix/tests" check-macro-diodes
  step ${prefix}antenna-strict slotted layout_make "$layout" LAYOUT_TESTS="build/layout/$prefix/tests" antenna-strict
  # the bad-input tests of both antenna checks and the diode repair run once, in 1.0's lane
  [ -n "$prefix" ] || step macro-diodes-bad slotted layout_make "$layout" LAYOUT_TESTS="build/layout/tests" \
    test-macro-diodes-bad
  [ -n "$prefix" ] || step antenna-strict-bad slotted make LAYOUT_TESTS="build/layout/tests" test-antenna-strict-bad
  [ -n "$prefix" ] || step macro-diodes-repair slotted layout_make "$layout" LAYOUT_TESTS="build/layout/tests" \
    -o "$layout/antenna.odb" test-macro-diodes-repair
  # the four-state bad-input test runs on the RTL of 1.0 only
  [ -n "$prefix" ] || step four-state-bad slotted make test-four-state-bad
}

lane_scan() {
  local prefix=$1 layout=$2 sim=build/sim/$1
  step ${prefix}scan-shift slotted layout_make "$layout" SIM="$sim" DESIGN="$5" scan-shift
  step ${prefix}scan-shift-bad slotted layout_make "$layout" SIM="$sim" DESIGN="$5" test-scan-shift-bad
}

lane_start() {
  local prefix=$1 layout=$2 design=$5 cases=$7
  step ${prefix}start-states slotted python3 scripts/start_states.py --netlist "$layout/final.v" \
    --out "build/gatelevel/$prefix/start_states" --seeds 8 --dividers 0,1 --tests nocommit \
    --design "$design" ${cases:+--cases "$cases"}
  step ${prefix}start-states-bad slotted layout_make "$layout" GATELEVEL="build/gatelevel/$prefix" test-start-states-bad
}

lane_hold() {
  local prefix=$1 layout=$2 judged=$3 timing=build/timing/$1
  judged_after "$4"
  step ${prefix}hold-table slotted layout_make "$layout" TIMING="$timing" SIGNOFF_SPEF="$judged/parasitics" hold-table
  step ${prefix}hold-table-bad slotted layout_make "$layout" TIMING="$timing" test-hold-table-bad
}

lane_clock() {
  local prefix=$1 layout=$2 judged=$3 timing=build/timing/$1
  judged_after "$4"
  step ${prefix}clock-report slotted layout_make "$layout" TIMING="$timing" SIGNOFF_SPEF="$judged/parasitics" clock-report
  step ${prefix}clock-report-bad slotted layout_make "$layout" TIMING="$timing" test-clock-report-bad
}

# The views and their bad inputs need nothing of sign-off; the hold table
# of the views and the comparison with sign-off's slacks come after it.
lane_views() {
  local prefix=$1 layout=$2 judged=$3
  step ${prefix}views-bad slotted layout_make "$layout" -j2 DESIGN="$5" test-views-bad
  judged_after "$4"
  step ${prefix}views slotted layout_make "$layout" -j2 DESIGN="$5" SIGNOFF_SPEF="$judged/parasitics" \
    SIGNOFF_REPORT="$judged/report.json" views
}

own_checks() {
  local prefix=$1
  lane ${prefix}layout lane_layout "$@"
  lane ${prefix}scan lane_scan "$@"
  lane ${prefix}start lane_start "$@"
  lane ${prefix}hold lane_hold "$@"
  lane ${prefix}clock lane_clock "$@"
  lane ${prefix}views lane_views "$@"
}
