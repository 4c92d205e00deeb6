#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : pause in one stripe's last line, top testbench
# ---------------------------------------------------------------------------
name=last_line_pause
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
  --x-initial unique --x-assign unique --top-module last_line_pause_tb -Mdir "$build/obj" -o bench \
  "${design[@]}" tb/sce_tb_scene.sv tb/repairs/$name/last_line_pause_tb.sv tb/cells/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; verdict "build failed"; }

# Runs as CASE:STRIPE:PAUSE. The pauses of 60 cycles form the control.
failed=""
for run in ${RUNS:-last_line_pause1:1:60 last_line_pause2:2:60 last_line_pause1:1:200 last_line_pause1:1:400 \
                   last_line_pause2:2:300}; do
  IFS=: read -r scene stripe pause <<< "$run"
  log="$build/${run//:/_}.log"
  start=$SECONDS
  timeout 900 nice -n 10 "$build/obj/bench" +test=$scene +pause_stripe=$stripe +pause_cycles=$pause > "$log" 2>&1
  code=$?
  label="$scene stripe $stripe pause $pause"
  if [ $code -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|^%Error" "$log"; then
    printf "%-36s PASS %5d s\n" "$label" $((SECONDS - start))
  else
    [ $code -eq 124 ] && echo "time-out" >> "$log"
    printf "%-36s FAIL %5d s (exit %d)\n" "$label" $((SECONDS - start)) $code
    grep -E "MISMATCH|BENCH FAIL|Error|time-out" "$log" | head -10
    failed="$failed $run"
  fi
done
[ -z "$failed" ] || verdict "failing runs:$failed"
verdict ""
