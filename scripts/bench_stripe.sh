#!/bin/bash
# ---------------------------------------------------------------------------
# bench_stripe.sh : partition testbench on cases, one stripe each
# ---------------------------------------------------------------------------
# bench_stripe.sh BUILD_DIR CASE:STRIPE[:NEIGHBOUR_DELAY]...
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
shift
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Partition files as its design file lists them, from BENCH_RTL_ROOT if set
rtl_root=${BENCH_RTL_ROOT:-$root}
read -r -a rtl <<< "$(python3 -c "import json; print(' '.join('$rtl_root/' + name for name in json.load(open('$root/designs/sce_stripe.json'))['files']))")"

cd "$root"
verilator --binary --timing -j "${BENCH_JOBS:-4}" --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module sce_stripe_tb -Mdir "$build/obj" -o bench \
  "${rtl[@]}" tb/sce_tb_scene.sv tb/sce_record_rules.sv tb/sce_stripe_tb.sv tb/cells/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
for run in "$@"; do
  IFS=: read -r name stripe delay <<< "$run"
  log="$build/${run//:/_}.log"
  start=$SECONDS
  "$build/obj/bench" +test=$name +stripe=$stripe +period_ns=8.7 ${delay:++neighbour_delay=$delay} $BENCH_PLUSARGS > "$log" 2>&1 || true
  if grep -qx "BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|^%Error" "$log"; then
    printf "%-30s PASS %5d s\n" "$name stripe $stripe${delay:+ delay $delay}" $((SECONDS - start))
  else
    printf "%-30s FAIL %5d s\n" "$name stripe $stripe${delay:+ delay $delay}" $((SECONDS - start))
    grep -E "MISMATCH|BENCH FAIL|Error" "$log" | head -10
    status=1
  fi
done
exit $status
