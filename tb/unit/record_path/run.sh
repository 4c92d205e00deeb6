#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : builds and runs the record path unit testbench
# ---------------------------------------------------------------------------
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/record_path/unit}
rtl=${RTL_DIR:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module record_path_tb -Mdir "$build/obj" -o record_path_tb \
  "$rtl/sce_pkg.sv" "$rtl/sce_clock_gate.sv" "$rtl/sce_sram_1p512x64.sv" \
  "$rtl/sce_closure_queue.sv" "$rtl/sce_seam_merge.sv" "$rtl/sce_record_dispatch.sv" \
  "$rtl/sce_centroid.sv" "$rtl/sce_record_heap.sv" "$rtl/sce_star_list.sv" "$rtl/sce_record_path.sv" \
  "$root/tb/cells/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/unit/record_path/record_path_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
for test in ${TESTS:-basic seams dr3 many first_star overtake small lost seam_errors wide overlap random}; do
  "$build/obj/record_path_tb" +test=$test +verilator+rand+reset+2 +verilator+seed+${SEED:-1} > "$build/$test.log" 2>&1 || true
  result=$(grep -E "^UNIT (PASS|FAIL)" "$build/$test.log" || echo "UNIT FAIL (no result)")
  printf "%-12s %s\n" "$test" "$result"
  grep -E "^FIGURE|CHECK FAIL" "$build/$test.log" | head -20 || true
  case "$result" in *PASS*) ;; *) status=1 ;; esac
done
exit $status
