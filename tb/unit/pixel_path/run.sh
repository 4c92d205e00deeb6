#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : build and run the pixel path unit bench in Verilator
# ---------------------------------------------------------------------------
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/pixel_path}
RTL=${RTL:-$ROOT/rtl}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module pixel_path_tb --Mdir "$BUILD/obj" -o pixel_path_tb \
  "$RTL/sce_clock_gate.sv" "$RTL/sce_sram_2p512x32.sv" "$RTL/sce_pixel_front.sv" \
  "$RTL/sce_threshold.sv" "$RTL/sce_histogram.sv" "$RTL/sce_median_scan.sv" "$RTL/sce_stripe.sv" \
  "$ROOT/tb/unit/pixel_path/region_path_stub.sv" "$ROOT/tb/unit/pixel_path/pixel_path_tb.sv" \
  "$ROOT/tb/cells/sg13g2_slgcp_1.v" \
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

"$BUILD/obj/pixel_path_tb" +verilator+rand+reset+2 "$@"
