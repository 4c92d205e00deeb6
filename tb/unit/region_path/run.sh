#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : build and run the region path unit testbench
# ---------------------------------------------------------------------------
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/region_path}
RTL=${RTL:-$ROOT/rtl}
UNIT=$ROOT/tb/unit/region_path
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_region_path -Mdir "$BUILD/obj" -o tb_region_path \
  "$RTL/sce_pkg.sv" "$RTL/sce_clock_gate.sv" "$RTL/sce_sram_2p512x16.sv" "$RTL/sce_sram_1p256x64.sv" \
  "$RTL/sce_labeller.sv" "$RTL/sce_run_accum.sv" "$RTL/sce_seam_keys.sv" \
  "$RTL/sce_closure.sv" "$RTL/sce_record_port.sv" "$RTL/sce_region_path.sv" \
  "$ROOT/tb/cells/sg13g2_slgcp_1.v" \
  "$SRAM/RM_IHPSG13_2P_512x16_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$UNIT/tb_region_path.sv" > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

status=0
for case in ${CASES:-random seams dense dense128 refill streak reuse abort overflow flush ring}; do
  limits=""
  pace=""
  [ "$case" = overflow ] && limits="--overflow-frames 0"

  # One closure credit every 100 cycles, the pace of a lane whose neighbours are busy
  [ "$case" = ring ] && pace="+credit_min=100 +credit=0" && limits="--frame-max-cycles 1100"

  python3 "$UNIT/gen_vectors.py" "$case" --seed "${SEED:-1}" --out "$BUILD"
  (cd "$BUILD" && ./obj/tb_region_path +vectors=$case.vec +log=$case.log +seed=${SEED:-1} $pace > $case.sim 2>&1)
  python3 "$UNIT/check_records.py" "$BUILD/$case.json" "$BUILD/$case.log" $limits || status=1
done
exit $status
