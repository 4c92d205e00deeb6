#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : status of the frame after a neighbour-bit timeout
# ---------------------------------------------------------------------------
name=timeout_status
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

# Partition files of designs/sce_stripe.json, taken from the RTL under test
read -r -a design <<< "$(python3 -c "
import json, os
print(' '.join('$rtl/' + os.path.basename(name) for name in json.load(open('$root/designs/sce_stripe.json'))['files']))")"

cd "$root"
nice -n 10 verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module timeout_status_tb -Mdir "$build/obj" -o bench \
  "${design[@]}" tb/sce_tb_scene.sv tb/repairs/$name/timeout_status_tb.sv tb/cells/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; verdict "build failed"; }

# Runs as STOP_LINE:MARKER_GAP[:GONE_DELAY]. The marker 127 cycles after the last pixel forms the
# control. A gone delay marks the neighbour as gone that many cycles after the marker.
failed=""
for run in ${RUNS:-200:127 100:129 200:131 250:135 150:140 200:135:0 250:131:3 100:138:6}; do
  IFS=: read -r stop gap gone <<< "$run"
  log="$build/stop${stop}_gap${gap}${gone:+_gone$gone}.log"
  start=$SECONDS
  timeout 600 nice -n 10 "$build/obj/bench" +test=$name +stripe=1 +stop_line=$stop +marker_gap=$gap \
    ${gone:++gone_delay=$gone} > "$log" 2>&1
  code=$?
  label="bits stop at line $stop, marker at $gap${gone:+, gone at +$gone}"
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
