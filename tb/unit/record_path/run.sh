#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : builds and runs the record path unit testbench
# ---------------------------------------------------------------------------
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/record_path/unit}
rtl=${RTL_DIR:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Bad input: the record path of the previous first-star rule, which waited
# for every closure that landed before its lane's frame maximum. The worst
# case must fail on it.
if [ "$1" = "previous" ]; then
  previous=daa7fab
  mkdir -p "$build/previous/rtl"
  cp "$rtl"/*.sv "$build/previous/rtl/"
  for file in sce_closure_queue.sv sce_seam_merge.sv sce_record_dispatch.sv sce_record_path.sv; do
    git -C "$root" show "$previous:rtl/$file" > "$build/previous/rtl/$file"
  done

  # That record path predates the frame inputs that the bench drives. They
  # are added unused, so it builds and runs as it was.
  sed -i 's/^  input  logic             frame_start_in,$/&\
  input  logic [1:0][3:0]  frame_lanes_in,\
  input  logic [1:0]       frame_forming_in,\
  input  logic [3:0][1:0]  lane_frame_parity_in,/' "$build/previous/rtl/sce_record_path.sv"
  if ! grep -q lane_frame_parity_in "$build/previous/rtl/sce_record_path.sv"; then
    echo "frame inputs not added to the previous record path"
    exit 1
  fi

  # A build that fails is no failure of the rule, so the test itself must fail
  BUILD_DIR="$build/previous" RTL_DIR="$build/previous/rtl" TESTS=worst_first_star "$0" \
    > "$build/previous.txt" 2>&1 || true
  cat "$build/previous.txt"
  if ! grep -qE "^worst_first_star +UNIT FAIL worst_first_star" "$build/previous.txt"; then
    echo "previous rule did not fail the worst case, expected a failure"
    exit 1
  fi
  echo "previous rule fails the worst case, as expected"

  # Bad input: the present rule without its wait for pending unions
  mkdir -p "$build/no_union_wait/rtl"
  cp "$rtl"/*.sv "$build/no_union_wait/rtl/"
  sed -i 's/ & ~urgent_any//' "$build/no_union_wait/rtl/sce_record_dispatch.sv"
  if cmp -s "$rtl/sce_record_dispatch.sv" "$build/no_union_wait/rtl/sce_record_dispatch.sv"; then
    echo "union wait not found in the dispatch"
    exit 1
  fi
  BUILD_DIR="$build/no_union_wait" RTL_DIR="$build/no_union_wait/rtl" TESTS=dr3 "$0" \
    > "$build/no_union_wait.txt" 2>&1 || true
  cat "$build/no_union_wait.txt"
  if ! grep -qE "^dr3 +UNIT FAIL dr3" "$build/no_union_wait.txt"; then
    echo "first star without the union wait did not fail dr3, expected a failure"
    exit 1
  fi
  echo "first star without the union wait fails dr3, as expected"
  exit 0
fi

mkdir -p "$build"

verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module record_path_tb -Mdir "$build/obj" -o record_path_tb \
  "$rtl/sce_pkg.sv" "$rtl/sce_clock_gate.sv" "$rtl/sce_sram_1p512x64.sv" \
  "$rtl/sce_closure_queue.sv" "$rtl/sce_seam_merge.sv" "$rtl/sce_record_dispatch.sv" \
  "$rtl/sce_centroid.sv" "$rtl/sce_record_heap.sv" "$rtl/sce_star_list.sv" "$rtl/sce_record_path.sv" \
  "$root/tb/cells/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/unit/record_path/record_path_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
for test in ${TESTS:-basic seams dr3 many first_star overtake worst_first_star small lost held seam_errors wide overlap full_overlap random}; do
  "$build/obj/record_path_tb" +test=$test +verilator+rand+reset+2 +verilator+seed+${SEED:-1} > "$build/$test.log" 2>&1 || true
  result=$(grep -E "^UNIT (PASS|FAIL)" "$build/$test.log" || echo "UNIT FAIL (no result)")
  printf "%-12s %s\n" "$test" "$result"
  grep -E "^FIGURE|CHECK FAIL" "$build/$test.log" | head -20 || true
  case "$result" in *PASS*) ;; *) status=1 ;; esac
done
exit $status
