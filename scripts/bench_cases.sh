#!/bin/bash
# ---------------------------------------------------------------------------
# bench_cases.sh : top testbench on cases outside the twelve runs
# ---------------------------------------------------------------------------
# bench_cases.sh BUILD_DIR CASE...
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=$1
shift
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Design and bench files as design.json lists them
read -r -a rtl <<< "$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")"
read -r -a bench <<< "$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['bench']['files']))")"

cd "$root"
verilator --binary --timing -j 4 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module sce_top_tb -Mdir "$build/obj" -o bench \
  "${rtl[@]}" "${bench[@]}" tb/cells/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
for name in "$@"; do
  start=$SECONDS
  "$build/obj/bench" +test=$name +period_ns=8.7 $BENCH_PLUSARGS > "$build/$name.log" 2>&1 || true
  # The simulator's closing report follows the bench's last line
  if grep -qx "BENCH PASS" "$build/$name.log" && ! grep -qE "BENCH FAIL|^%Error" "$build/$name.log"; then
    printf "%-16s PASS %5d s\n" "$name" $((SECONDS - start))
  else
    printf "%-16s FAIL %5d s\n" "$name" $((SECONDS - start))
    grep -E "MISMATCH|BENCH FAIL|Error" "$build/$name.log" | head -10
    status=1
  fi
done
exit $status
