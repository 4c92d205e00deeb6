#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : builds and runs the CONFIG_BUSY reset-read test
# ---------------------------------------------------------------------------
name=config_busy
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${RTL_DIR:-$root/rtl}" 2>/dev/null && pwd) || { echo "REPAIR FAIL $name: no RTL folder ${RTL_DIR:-$root/rtl}"; exit 1; }
build=${BUILD_DIR:-$root/build/repairs/$name}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

verdict() {
  echo "REPAIR $1 $name${2:+: $2}"
  [ "$1" = PASS ]
  exit
}

# The package first, then every other unit of the RTL folder
sources=("$rtl/sce_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/sce_pkg.sv" ] || sources+=("$file")
done

nice -n 10 verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module config_busy_tb -Mdir "$build/obj" -o bench \
  "${sources[@]}" "$root/tb/cells/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tb/repairs/$name/config_busy_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; verdict FAIL "build failed"; }

status=0
timeout 600 nice -n 10 "$build/obj/bench" +resets=${RESETS:-40} +verilator+rand+reset+2 \
  +verilator+seed+${SEED:-1} > "$build/run.log" 2>&1 || status=$?
grep -E "^CHECK FAIL" "$build/run.log" | head -8
grep -E "^FIGURE" "$build/run.log"

if [ $status -eq 124 ]; then
  verdict FAIL "time-out"
elif grep -q "^BENCH PASS" "$build/run.log" && ! grep -qE "BENCH FAIL|^%Error" "$build/run.log"; then
  verdict PASS
elif line=$(grep -m1 "^BENCH FAIL" "$build/run.log"); then
  verdict FAIL "${line#BENCH FAIL }"
else
  verdict FAIL "no result (exit $status)"
fi
