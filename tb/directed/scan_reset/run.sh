#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : builds and runs the pixel reset test during the median scans
# ---------------------------------------------------------------------------
# RTL_DIR points the test at another RTL folder, BUILD_DIR at its build folder.
name=scan_reset
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${RTL_DIR:-$root/rtl}" 2>/dev/null && pwd) || { echo "TEST FAIL $name: no RTL folder ${RTL_DIR:-$root/rtl}"; exit 1; }
build=${BUILD_DIR:-$root/build/directed/$name}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Design files as the design.json beside the RTL under test lists them
list=$root/design.json
[ -f "$rtl/../design.json" ] && list=$rtl/../design.json
read -r -a files <<< "$(python3 -c "import json; print(' '.join(json.load(open('$list'))['files']))")"
sources=()
for file in "${files[@]}"; do sources+=("$rtl/${file#rtl/}"); done

if ! nice -n 10 verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module scan_reset_tb -Mdir "$build/obj" -o bench \
    -I"$root/tb/repairs" \
    "${sources[@]}" "$root/tb/sce_tb_scene.sv" "$root/tb/directed/$name/scan_reset_tb.sv" \
    "$root/tb/cells/sg13g2_slgcp_1.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "TEST FAIL $name: build failed"
  exit 1
fi

# From a random start state, as the repair tests run
cd "$root"
log=$build/$name.log
start=$SECONDS
timeout ${RUN_LIMIT:-1200} nice -n 10 "$build/obj/bench" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} \
  > "$log" 2>&1
code=$?
if [ $code -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -qE "MISMATCH|BENCH FAIL|^%Error" "$log"; then
  echo "TEST PASS $name ($((SECONDS - start)) s)"
  exit 0
fi
[ $code -eq 124 ] && echo "time-out" >> "$log"
grep -E "MISMATCH|BENCH FAIL|%Error|%Fatal|time-out" "$log" | head -16
echo "TEST FAIL $name (exit $code, $((SECONDS - start)) s)"
exit 1
