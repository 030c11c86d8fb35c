#!/bin/bash
# ==========================================================================
# produce.sh  RTL copy with the reset of fo_toggle removed
# ==========================================================================
#
# fo_toggle marks each channel filter output. Without its reset it stays
# unknown, and so do out_valid in the DC loop and bb_valid after it.
# bb_valid's own clear is no use here, because out_valid is reset and
# keeps bb_valid at 0 without it.

set -euo pipefail
out_dir=${1:-build/sim/four_state_bad/source}
rm -rf "$out_dir"
mkdir -p "$out_dir"
cp rtl/*.sv "$out_dir/"

sed -i '/^ *fo_toggle *<= *1.b0;$/d' "$out_dir/chfilt.sv"
removed=$(diff rtl/chfilt.sv "$out_dir/chfilt.sv" | grep -c '^<' || true)
if [ "$removed" -ne 1 ]; then
  echo "produce.sh: expected to remove one line of rtl/chfilt.sv, removed $removed" >&2
  exit 1
fi
echo "produce.sh: $out_dir/chfilt.sv without the reset of fo_toggle"
