#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : builds and runs the held-register reset checks
# ---------------------------------------------------------------------------
name=reset_hold
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${RTL_DIR:-$root/rtl}" 2>/dev/null && pwd) || { echo "REPAIR FAIL $name: no RTL folder ${RTL_DIR:-$root/rtl}"; exit 1; }
build=${BUILD_DIR:-$root/build/repairs/$name}
here=$root/tb/repairs/$name
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# ===========================================================================
# Structure of the top's netlist
# ===========================================================================
# Synthesis is called as the flow calls it, by the program named in tools.mk.
# The partitions stay black boxes, because nothing crosses between the clock
# domains inside them.
synth=$(sed -n 's/^SYNTH_TOOL *:= *//p' "$root/tools/tools.mk")
libs=(--lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for sram in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
  libs+=(--lib "$kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib")
done

structure=FAIL
if nice -n 10 $synth --top sce_top "${libs[@]}" --blackbox sce_stripe --period 8700 --registers keep \
     --same-polarity --dont-use 'sg13g2_sdf*' --threads 2 -o "$build/sce_top.v" -y "$rtl" \
     "$rtl/sce_pkg.sv" "$rtl/sce_top.sv" > "$build/synth.log" 2>&1 \
   && $synth json "${libs[@]}" --top sce_top -o "$build/sce_top.json" "$build/sce_top.v" \
     > "$build/json.log" 2>&1; then
  python3 "$here/check_hold.py" "$build/sce_top.json" sce_top > "$build/structure.log" 2>&1
  grep -E "^FIGURE|^CHECK FAIL|^HELD OK" "$build/structure.log"
  grep -qx "HOLD PASS" "$build/structure.log" && structure=PASS
else
  grep -E "ERROR" "$build/synth.log" "$build/json.log" | head -5
  echo "CHECK FAIL synthesis of sce_top failed"
fi
echo "CASE structure $structure"

# ===========================================================================
# Control units around resets
# ===========================================================================
bench=FAIL
bench_reason="build failed"
if nice -n 10 verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
     --x-initial unique --x-assign unique --top-module reset_hold_tb -Mdir "$build/obj" -o bench \
     "$rtl/sce_pkg.sv" "$rtl"/sce_sync_bit.sv "$rtl/sce_clock_gate.sv" "$rtl/sce_resets.sv" \
     "$rtl/sce_apb_regs.sv" "$rtl/sce_apb_sync.sv" "$rtl/sce_control.sv" "$rtl/sce_edge_exchange.sv" \
     "$root/tb/cells/sg13g2_slgcp_1.v" "$here/reset_hold_tb.sv" > "$build/build.log" 2>&1; then
  status=0
  timeout 600 nice -n 10 "$build/obj/bench" +trials=${TRIALS:-40} +verilator+rand+reset+2 \
    +verilator+seed+${SEED:-1} > "$build/run.log" 2>&1 || status=$?
  grep -E "^CHECK FAIL" "$build/run.log" | head -8
  grep -E "^CASE" "$build/run.log"
  if [ $status -eq 124 ]; then
    bench_reason="time-out"
  elif grep -q "^BENCH PASS" "$build/run.log" && ! grep -qE "BENCH FAIL|^%Error" "$build/run.log"; then
    bench=PASS
  elif line=$(grep -m1 "^BENCH FAIL" "$build/run.log"); then
    bench_reason=${line#BENCH FAIL }
  else
    bench_reason="no result (exit $status)"
  fi
else
  tail -20 "$build/build.log"
fi

if [ $structure = PASS ] && [ $bench = PASS ]; then
  echo "REPAIR PASS $name"
  exit 0
fi
reasons=()
[ $structure = PASS ] || reasons+=("held registers cleared or loaded by their own domain's reset")
[ $bench = PASS ] || reasons+=("control bench: $bench_reason")
echo "REPAIR FAIL $name: $(IFS=';'; echo "${reasons[*]}" | sed 's/;/; /g')"
exit 1
