#!/usr/bin/env bash
# Build and run the resequencer unit testbench in Verilator.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-${TMPDIR:-/tmp}/reseq_unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module reseq_tb -Mdir "$out" -o reseq_tb \
  "$here/reseq_tb.sv" \
  "$root/rtl/top/reseq.sv" "$root/rtl/top/reseq_lookup.sv" "$root/rtl/top/reseq_timebase.sv" \
  "$root/rtl/common/sram_1p_512x16.sv" \
  "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
# A hung bench fails after ten minutes rather than holding CI
timeout 600 "$out/reseq_tb" | tee "$out/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"
