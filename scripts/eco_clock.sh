#!/usr/bin/env bash
# ==============================================================================
# eco_clock.sh  Clock pads on the routed block after the hold step
# ==============================================================================
# Runs after scripts/eco_hold.sh. Sign-off's timing judges the hold step's
# database first, from the loop's root (no pending row in force), and its
# parasitics are what flow/eco_clock.tcl reads: the trees of
# eco_clock_trees are padded to their insertion targets in the clock
# report's measure, and the registers under the setup margin get a pad in
# front of their clock pins. Where no pad went in, the database goes on
# unchanged with that judgement. Otherwise flow/eco_hold.tcl mends the hold
# of the new paths in func and then in shift, and sign-off's timing judges
# the result. The pads in front of each tree's multiplexer are then
# resized on the judged extraction (flow/eco_trim.tcl), each trim followed
# by the hold sessions and a judgement. A trim whose routed result lies
# further from the targets than its input is not kept: the step goes back
# to that input. The judgement of the database kept decides: a clean one
# closes the loop and removes eco_loop.failed; an open one leaves it.
# Used by the 150 MHz grade's flow (grade/8-clock.patch).
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW:-build/flow}
openroad="openroad -exit -no_init -no_splash"
record=$flow/reports/eco_loop.txt
flow_root=$(cd "$flow" && pwd)
output=$flow/eco_clock.odb

[ -e "$flow/judge_root/signoff/pending" ] || { echo "eco_clock: $flow/judge_root is missing"; exit 1; }

# Sign-off's timing of one database from the loop's root, its verdict in
# the record. Returns 0 when clean, 1 when open; a run that stops or
# decides nothing ends the step, failed.
judge() {
  local layout=$1 out=$2
  local start=$SECONDS
  (cd "$flow/judge_root" && signoff run signoff/ddc.toml -D layout="$layout" --only timing --out "$out") \
    > "$out.log" 2>&1
  local run=$?
  echo "extraction of $layout: $((SECONDS - start)) s" >> "$flow/logs/runtime.txt"
  python3 scripts/eco_verdict.py "$out/report.json" > "$out.verdict"
  local status=$?
  sed 's/^/  /' "$out.verdict" >> "$record"
  if [ "$run" -gt 1 ] || [ "$status" -eq 2 ]; then
    echo "FAIL  clock step undecided (sign-off exit $run), see $out.log" | tee -a "$record"
    exit 1
  fi
  return $status
}

# Clean or open as sign-off's timing found it
verdict() {
  if [ "$1" -eq 0 ]; then
    echo "clean $2" | tee -a "$record"
    rm -f "$flow/eco_loop.failed"
  else
    echo "FAIL  timing still open $2" | tee -a "$record"
    touch "$flow/eco_loop.failed"
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  if ! env FLOW_DIR="$flow" "$@" > "$flow/logs/$name.log" 2>&1; then
    tail -30 "$flow/logs/$name.log"
    echo "eco_clock: $name failed, see $flow/logs/$name.log"
    exit 1
  fi
  echo "$name: $((SECONDS - start)) s" | tee -a "$flow/logs/runtime.txt"
}

input=$flow_root/eco_hold.odb
echo "clock step: $input" | tee -a "$record"
judge "$input" "$flow_root/eco_signoff_before_clock"
before=$?
spef=$flow_root/eco_signoff_before_clock/parasitics

step eco_clock env CLOCK_INPUT="$input" CLOCK_SPEF="$spef" CLOCK_OUTPUT="$flow_root/eco_clock_pads.odb" \
  $openroad flow/eco_clock.tcl
sed 's/^/  /' "$flow/reports/eco_clock.txt" | grep -v ' nets routed again: ' | head -60 >> "$record"

# The hold of the new paths in func and then in shift, on the judged
# parasitics of the unchanged nets
hold_sessions() {
  local tag=$1 spef=$2
  for mode in func shift; do
    step ${tag}_$mode env HOLD_MODE=$mode HOLD_TAG=$tag HOLD_INPUT="$input" \
      HOLD_SPEF="$spef" HOLD_OUTPUT="$flow_root/${tag}_$mode.odb" $openroad flow/eco_hold.tcl
    sed 's/^/  /' "$flow/reports/${tag}_$mode.txt" | grep -v ' nets routed again: ' | head -40 >> "$record"
    input=$flow_root/${tag}_$mode.odb
  done
}

judged=$flow_root/eco_signoff_before_clock
status=$before
if grep -q '^0 register pads, 0 pads in all$' "$flow/reports/eco_clock.txt"; then
  echo "no clock pad" | tee -a "$record"
else
  input=$flow_root/eco_clock_pads.odb
  hold_sessions eco_clock_hold "$spef"
  echo "after the clock pads: $input" | tee -a "$record"
  judged=$flow_root/eco_signoff_clock
  judge "$input" "$judged"
  status=$?
fi

# The trees' distances from their targets, summed, in ns, as a trim's
# report reads its input on the judged extraction; a report without a
# tree's mean ends the step, failed.
distance() {
  local found
  found=$(awk '/^clk_[a-z_]+ +[0-9.]+ ns, target [0-9.]+ ns/ {
                 d = $2 - $5; if (d < 0) d = -d; sum += d; n++ }
               END { if (n > 0) printf "%.4f\n", sum }' "$1")
  if [ -z "$found" ]; then
    echo "FAIL  no tree's mean in $1" | tee -a "$record" >&2
    return 1
  fi
  echo "$found"
}

# The pads in front of each tree's multiplexer are resized on the judged
# extraction (flow/eco_trim.tcl) until the tree lies within half the
# tolerance of its target or no choice brings it nearer, in two rounds at
# most; a third finding a resize still wanted is recorded and not kept.
# Each round's report reads the routed result of the round before it: where
# that lies further from the targets than the database the round before
# started from, the step goes back to that database and stops.
kept_input=""
for round in 1 2 3; do
  tag=eco_trim_$round
  step $tag env TRIM_INPUT="$input" TRIM_SPEF="$judged/parasitics" TRIM_OUTPUT="$flow_root/$tag.odb" \
    TRIM_TAG=$tag $openroad flow/eco_trim.tcl
  sed 's/^/  /' "$flow/reports/$tag.txt" | grep -v ' routed again: ' | head -40 >> "$record"
  now=$(distance "$flow/reports/$tag.txt") || exit 1
  if [ -n "$kept_input" ] && awk -v a="$now" -v b="$kept_distance" 'BEGIN { exit !(a > b) }'; then
    echo "trim $((round - 1)) routed the trees $now ns from their targets in sum, against $kept_distance ns before it: back to $kept_input" \
      | tee -a "$record"
    input=$kept_input judged=$kept_judged status=$kept_status
    break
  fi
  kept_input=$input kept_judged=$judged kept_status=$status kept_distance=$now
  grep -q '^0 cells resized$' "$flow/reports/$tag.txt" && break
  if [ "$round" -eq 3 ]; then
    echo "the trees are still outside half the tolerance after two trims: the third is not kept" | tee -a "$record"
    break
  fi
  input=$flow_root/$tag.odb
  hold_sessions ${tag}_hold "$judged/parasitics"
  echo "after trim $round: $input" | tee -a "$record"
  judged=$flow_root/eco_signoff_$tag
  judge "$input" "$judged"
  status=$?
done

cp "$input" "$output"
verdict $status "after the clock step"
