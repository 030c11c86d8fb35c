#!/usr/bin/env bash
# ==========================================================================
# bad_bench.sh  Bench run that must fail on a seeded RTL defect
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: tb/bad_bench.sh DEFECT OUT_DIR  (DEFECT: tx_scan_clock or fifo_ring_clear)" >&2
  exit 2
fi
defect=$1
out=$2/$defect

# --------------------------------------------------------------------------
# Defects
# --------------------------------------------------------------------------

case $defect in
  tx_scan_clock)
    file=rtl/ddc.sv
    edit='/u_clk_tx_mux (/,/);/ s/\.clk1    (scan_clk)/.clk1    (~scan_clk)/'
    run="+test=scan +mode=shift"
    expect='scan: tx_out changed [0-9]* ps after the last rising edge of scan_clk'
    ;;
  fifo_ring_clear)
    file=rtl/cfg_sync.sv
    edit='s/assign write_clear = !ring_clear_n || !adc_clear_n;/assign write_clear = !adc_clear_n;/'
    run="+test=ring"
    expect='ring: corrupted answer to op [0-9]* (READ, word 04330000)'
    ;;
  *)
    echo "bad_bench.sh: unknown defect $defect" >&2
    exit 2
    ;;
esac

# --------------------------------------------------------------------------
# RTL copy with the defect
# --------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
sed -i "$edit" "$out/$file"
if cmp -s "$file" "$out/$file"; then
  echo "bad_bench.sh: the edit for $defect no longer matches $file" >&2
  exit 1
fi

# --------------------------------------------------------------------------
# Models of the kit cells and macros
# --------------------------------------------------------------------------

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cat > "$out/cells.sv" <<'EOF'
module sg13g2_buf_4 (output wire X, input wire A);
  assign X = A;
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# --------------------------------------------------------------------------
# Build and run
# --------------------------------------------------------------------------

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
  --top-module ddc_tb -o bench --Mdir "$out/obj" -Itb \
  "$out/cells.sv" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $(for name in $rtl_files; do echo "$out/$name"; done) $bench_files > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "bad_bench.sh: build failed, see $out/build.log" >&2; exit 1; }

# shellcheck disable=SC2086
timeout 120 "$out/obj/bench" +verilator+seed+1 $run +period_ns=7.042 > "$out/run.log" 2>&1 || true

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if ! grep -q '^BENCH FAIL' "$out/run.log"; then
  echo "bad_bench.sh: $defect was not caught, see $out/run.log" >&2
  exit 1
fi
if ! grep -q "^ERROR .*$expect" "$out/run.log"; then
  echo "bad_bench.sh: $defect failed for another reason, see $out/run.log" >&2
  exit 1
fi
echo "bad_bench.sh: $defect caught: $(grep -m1 "^ERROR .*$expect" "$out/run.log")"
