#!/usr/bin/env bash
# ==============================================================================
# eco_loop.sh  Extraction, repair and routing rounds on the routed block
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW:-build/flow}
openroad="openroad -exit -no_init -no_splash"
rounds=$(FLOW_DIR=$flow tclsh <<< 'source flow/settings.tcl; puts $eco_rounds')
record=$flow/reports/eco_loop.txt
mkdir -p "$flow/logs" "$flow/reports"
: > "$record"
rm -f "$flow/eco_loop.failed"

# Sign-off's timing of one database; the verdict lines go to the record
judge() {
  local layout=$1 out=$2
  local start=$SECONDS
  signoff run signoff/ddc.toml -D layout="$layout" --only timing --out "$out" \
    > "$out.log" 2>&1
  echo "extraction of $layout: $((SECONDS - start)) s" >> "$flow/logs/runtime.txt"
  python3 scripts/eco_verdict.py "$out/report.json" > "$out.verdict"
  local status=$?
  sed 's/^/  /' "$out.verdict" >> "$record"
  return $status
}

# A tool run with its log and run time; a failure stops the loop
stage() {
  local name=$1
  shift
  local start=$SECONDS
  if ! env FLOW_DIR="$flow" "$@" > "$flow/logs/$name.log" 2>&1; then
    tail -30 "$flow/logs/$name.log"
    echo "eco_loop: $name failed, see $flow/logs/$name.log"
    exit 1
  fi
  echo "$name: $((SECONDS - start)) s" | tee -a "$flow/logs/runtime.txt"
}

input=$flow/antenna.odb
for round in $(seq 1 "$rounds"); do
  echo "round $round: $input" | tee -a "$record"
  if judge "$input" "$flow/eco_signoff_$round"; then
    echo "clean before round $round" | tee -a "$record"
    cp "$input" "$flow/eco.odb"
    exit 0
  fi
  spef=$flow/eco_signoff_$round/parasitics
  stage "eco_$round" env ECO_INPUT="$input" ECO_SPEF="$spef" $openroad flow/eco.tcl
  stage "eco_shift_$round" env ECO_SPEF="$spef" ECO_OUTPUT="$flow/eco_round_$round.odb" \
    $openroad flow/eco_shift.tcl
  input=$flow/eco_round_$round.odb
done

# The round limit: the last database goes on, and the loop is marked failed
echo "after round $rounds: $input" | tee -a "$record"
cp "$input" "$flow/eco.odb"
if judge "$input" "$flow/eco_signoff_final"; then
  echo "clean after round $rounds" | tee -a "$record"
  exit 0
fi
echo "FAIL  timing still open after $rounds rounds" | tee -a "$record"
touch "$flow/eco_loop.failed"
