#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : builds and runs the centroid divider unit testbench
# ---------------------------------------------------------------------------
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/centroid/unit}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module centroid_tb -Mdir "$build/obj" -o centroid_tb \
  "$rtl/sce_pkg.sv" "$rtl/sce_clock_gate.sv" "$rtl/sce_centroid.sv" \
  "$root/tb/cells/sg13g2_slgcp_1.v" \
  "$root/tb/unit/centroid/centroid_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/centroid_tb" +verilator+seed+${SEED:-1} > "$build/run.log" 2>&1 || true
grep -E "^(UNIT|CHECK FAIL)" "$build/run.log" | head -8
grep -q "^UNIT PASS" "$build/run.log"
