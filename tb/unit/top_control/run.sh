#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : builds and runs the top control unit testbench
# ---------------------------------------------------------------------------
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/top_control/unit}
rtl=${RTL_DIR:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module top_control_tb -Mdir "$build/obj" -o top_control_tb \
  -I"$root/tb/unit/top_control" \
  "$rtl/sce_pkg.sv" "$rtl/sce_sync_bit.sv" "$rtl/sce_clock_gate.sv" "$rtl/sce_sram_1p256x64.sv" \
  "$rtl/sce_resets.sv" "$rtl/sce_apb_regs.sv" "$rtl/sce_apb_sync.sv" "$rtl/sce_control.sv" \
  "$rtl/sce_median_table.sv" "$rtl/sce_edge_exchange.sv" \
  "$root/tb/cells/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/unit/top_control/top_control_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
for test in ${TESTS:-registers config status shadow median edge apb_reset pix_reset both_resets}; do
  "$build/obj/top_control_tb" +test=$test +verilator+rand+reset+2 +verilator+seed+${SEED:-1} > "$build/$test.log" 2>&1 || true
  result=$(grep -E "^UNIT (PASS|FAIL)" "$build/$test.log" || echo "UNIT FAIL (no result)")
  printf "%-12s %s\n" "$test" "$result"
  grep -E "^FIGURE|^CHECK FAIL" "$build/$test.log" | head -20 || true
  case "$result" in *PASS*) ;; *) status=1 ;; esac
done
exit $status
