#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : builds and runs the frame queue repair testbench
# ---------------------------------------------------------------------------
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/repairs/frame_queue}
rtl=${RTL_DIR:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Design files as the design.json beside the RTL under test lists them
list=$root/design.json
[ -f "$rtl/../design.json" ] && list=$rtl/../design.json
read -r -a files <<< "$(python3 -c "import json; print(' '.join(json.load(open('$list'))['files']))")"
sources=()
for file in "${files[@]}"; do sources+=("$rtl/${file#rtl/}"); done

if ! nice -n 10 verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module frame_queue_tb -Mdir "$build/obj" -o frame_queue_tb \
    -I"$root/tb/repairs" \
    "${sources[@]}" "$root/tb/sce_tb_scene.sv" "$root/tb/repairs/frame_queue/frame_queue_tb.sv" \
    "$root/tb/cells/sg13g2_slgcp_1.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "REPAIR FAIL frame_queue: build failed"
  exit 1
fi

# Runs: C taken by all four stripes, C refused by stripe 3, and a marker
# while four frames are held. A run written as TEST:GAP sends B after GAP
# empty line slots, as a control.
runs=(${RUNS:-"all_take" "stripe3_refuses" "four_held"})
cd "$root"
failed=""
for run in "${runs[@]}"; do
  IFS=: read -r test gap <<< "$run"
  log="$build/${run//:/_}.log"
  start=$SECONDS
  timeout ${RUN_LIMIT:-1200} nice -n 10 "$build/obj/frame_queue_tb" +test=$test ${gap:++gap=$gap} \
    +verilator+rand+reset+2 +verilator+seed+${SEED:-1} $BENCH_PLUSARGS > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -qE "MISMATCH|BENCH FAIL|^%Error" "$log"; then
    printf "%-24s PASS %5d s\n" "$run" $((SECONDS - start))
  else
    [ $code -eq 124 ] && echo "time-out" >> "$log"
    printf "%-24s FAIL %5d s (exit %d)\n" "$run" $((SECONDS - start)) $code
    grep -E "MISMATCH|BENCH FAIL|%Error|%Fatal|time-out" "$log" | head -16
    failed="$failed $run"
  fi
done

if [ -z "$failed" ]; then
  echo "REPAIR PASS frame_queue"
  exit 0
fi
echo "REPAIR FAIL frame_queue:$failed"
exit 1
