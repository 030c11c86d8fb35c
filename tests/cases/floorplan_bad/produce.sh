#!/bin/bash
# ==========================================================================
# produce.sh  Wrong-pin-side cases for the floorplan check
# ==========================================================================
#
# settings.tcl is the flow's settings with hop_strobe listed on the east edge.
# floorplan_bad.def is the placed layout with hop_strobe's pin moved to the
# east edge. With --check, a stale settings.tcl is an error.

set -euo pipefail
case_dir=$(dirname "$0")

check=0
if [ "${1:-}" = "--check" ]; then
  check=1
  shift
fi
out_dir=${1:-build/flow/tests}
mkdir -p "$out_dir"

# Settings
sed -e '/^set pins(west)/s/ hop_strobe}/}/' \
    -e '/^set pins(east)/s/{bb_clk /{bb_clk hop_strobe /' \
    -e "2s/Design settings of the flow, by stage/Flow settings with hop_strobe east, made by produce.sh/" \
    flow/settings.tcl > "$out_dir/settings.tcl"
if ! grep -q '^set pins(east)  {bb_clk hop_strobe ' "$out_dir/settings.tcl"; then
  echo "produce.sh: the pin lists of flow/settings.tcl have changed" >&2
  exit 1
fi
if [ $check -eq 1 ]; then
  diff -u "$case_dir/settings.tcl" "$out_dir/settings.tcl"
else
  cp "$out_dir/settings.tcl" "$case_dir/settings.tcl"
fi

# Layout
PIN=hop_strobe LAYOUT=${FLOW_DIR:-build/flow}/stitch.odb DEF="$out_dir/floorplan_bad.def" \
  openroad -exit -no_init -no_splash "$case_dir/move_pin.tcl" > "$out_dir/move_pin.log" 2>&1 \
  || { tail -20 "$out_dir/move_pin.log"; exit 1; }
