#!/usr/bin/env bash
# ==============================================================================
# eco_hold.sh  Delay cells at the hold misses that the ECO loop left
# ==============================================================================
# Runs after scripts/eco_loop.sh. Where the loop closed, its database goes
# on unchanged. Where it ended open, flow/eco_hold.tcl puts delay cells at
# the hold misses in func and then in shift, on sign-off's parasitics of
# the loop's last database, and sign-off's timing judges the result from
# the loop's root (no pending row in force). A clean judgement closes the
# loop; an open one leaves eco_loop.failed in place. Used by the 150 MHz
# grade's flow (grade/7-hold.patch).
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW:-build/flow}
openroad="openroad -exit -no_init -no_splash"
record=$flow/reports/eco_loop.txt
flow_root=$(cd "$flow" && pwd)
output=$flow/eco_hold.odb

if [ ! -f "$flow/eco_loop.failed" ]; then
  echo "hold step: the loop closed, its database goes on" | tee -a "$record"
  cp "$flow/eco.odb" "$output"
  exit 0
fi
for need in "$flow_root/eco_signoff_final/parasitics" "$flow/judge_root/signoff/pending"; do
  [ -e "$need" ] || { echo "eco_hold: $need is missing"; exit 1; }
done

input=$flow_root/eco.odb
for mode in func shift; do
  start=$SECONDS
  if ! env FLOW_DIR="$flow" HOLD_MODE=$mode HOLD_INPUT="$input" \
       HOLD_SPEF="$flow_root/eco_signoff_final/parasitics" HOLD_OUTPUT="$flow_root/eco_hold_$mode.odb" \
       $openroad flow/eco_hold.tcl > "$flow/logs/eco_hold_$mode.log" 2>&1; then
    tail -30 "$flow/logs/eco_hold_$mode.log"
    echo "eco_hold: $mode failed, see $flow/logs/eco_hold_$mode.log"
    exit 1
  fi
  echo "eco_hold_$mode: $((SECONDS - start)) s" | tee -a "$flow/logs/runtime.txt"
  sed 's/^/  /' "$flow/reports/eco_hold_$mode.txt" | head -40 >> "$record"
  input=$flow_root/eco_hold_$mode.odb
done

# The shift step read sign-off's parasitics of the loop's database, not
# those of the func step's output, so the judgement is sign-off's own.
echo "hold step: $input" | tee -a "$record"
out=$flow_root/eco_signoff_hold
start=$SECONDS
(cd "$flow/judge_root" && signoff run signoff/ddc.toml -D layout="$input" --only timing --out "$out") \
  > "$out.log" 2>&1
run=$?
echo "extraction of $input: $((SECONDS - start)) s" >> "$flow/logs/runtime.txt"
python3 scripts/eco_verdict.py "$out/report.json" > "$out.verdict"
status=$?
sed 's/^/  /' "$out.verdict" >> "$record"
if [ "$run" -gt 1 ] || [ "$status" -eq 2 ]; then
  echo "FAIL  hold step undecided (sign-off exit $run), see $out.log" | tee -a "$record"
  exit 1
fi
cp "$input" "$output"
if [ "$status" -eq 0 ]; then
  echo "clean after the hold step" | tee -a "$record"
  rm -f "$flow/eco_loop.failed"
else
  echo "FAIL  timing still open after the hold step" | tee -a "$record"
fi
