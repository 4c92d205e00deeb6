#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : eight seam unions open at once, top testbench
# ---------------------------------------------------------------------------
name=seam_unions
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/repairs/$name}
rtl=${RTL_DIR:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

verdict() {
  if [ -z "$1" ]; then
    echo "REPAIR PASS $name"
    exit 0
  fi
  echo "REPAIR FAIL $name: $1"
  exit 1
}

rtl=$(cd "$rtl" 2>/dev/null && pwd) || verdict "no RTL folder ${RTL_DIR:-$root/rtl}"
mkdir -p "$build" || verdict "cannot make $build"
build=$(cd "$build" && pwd)

# Design files of design.json, taken from the RTL under test
read -r -a design <<< "$(python3 -c "
import json, os
print(' '.join('$rtl/' + os.path.basename(name) for name in json.load(open('$root/design.json'))['files']))")"

cd "$root"
nice -n 10 verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module sce_top_tb -Mdir "$build/obj" -o bench \
  "${design[@]}" tb/sce_tb_scene.sv tb/sce_top_tb.sv tb/cells/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; verdict "build failed"; }

# Seven unions fit the table and form the control
failed=""
for run in ${RUNS:-seam_unions_seven seam_unions seam_unions_link}; do
  log="$build/$run.log"
  start=$SECONDS
  timeout 900 nice -n 10 "$build/obj/bench" +test=$run +period_ns=8.7 > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|^%Error" "$log"; then
    printf "%-20s PASS %5d s\n" "$run" $((SECONDS - start))
  else
    [ $code -eq 124 ] && echo "time-out" >> "$log"
    printf "%-20s FAIL %5d s (exit %d)\n" "$run" $((SECONDS - start)) $code
    grep -E "MISMATCH|BENCH FAIL|Error|time-out" "$log" | head -10
    failed="$failed $run"
  fi
done
[ -z "$failed" ] || verdict "failing runs:$failed"
verdict ""
