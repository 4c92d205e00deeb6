#!/bin/bash
# ---------------------------------------------------------------------------
# trunk_check.sh : partition pin arrivals of a routed top, as sign-off reads them
# ---------------------------------------------------------------------------
# Usage: trunk_check.sh OUT DEF VERILOG STRIPE_LEF STRIPE_RUN [BEFORE]
#
# The routed top is extracted with the kit's nominal rules, its corners
# scale the capacitance unit as sign-off does (x1.12 slow, x0.88 fast), and
# each corner's SPEF is stitched at the partition pins with the partition's
# sign-off SPEF. The trunk report then reads the flat design at both corners
# and in both modes. On release 1.2's top this read the slow spread within
# 1 ps of the own clock report on sign-off's parasitics (82 against 81 ps).
#
# Without BEFORE the figures are written and not judged. With BEFORE (the
# OUT folder of an earlier call) the slow spread must be within the plan's
# 50 ps and the fast spread no wider than BEFORE's.
set -euo pipefail

out=$1 def=$2 verilog=$3 stripe_lef=$4 stripe_run=$5 before=${6:-}
for file in "$def" "$verilog" "$stripe_lef" "$stripe_run/layout/final.v"; do
  [ -r "$file" ] || { echo "trunk check: FAIL missing file $file"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out/top/layout" "$out/top/parasitics"
cp "$verilog" "$out/top/layout/final.v"
cp "$def" "$out/top/layout/final.def"
SCE_DEF="$out/top/layout/final.def" SCE_SPEF="$out/top/parasitics/nominal.spef" SCE_LEFS="$stripe_lef" \
  openroad -no_init -no_splash -threads 4 -exit scripts/extract_parasitics.tcl > "$out/extract.log" 2>&1 \
  || { tail -20 "$out/extract.log"; echo "trunk check: FAIL extraction"; exit 1; }
sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 1.12 PF/' "$out/top/parasitics/nominal.spef" > "$out/top/parasitics/slow_1p08V_125C.spef"
sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 0.88 PF/' "$out/top/parasitics/nominal.spef" > "$out/top/parasitics/fast_1p32V_m40C.spef"
rm "$out/top/parasitics/nominal.spef"
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  python3 scripts/stitch_spef.py --top "$out/top/parasitics/$corner.spef" \
    --partition "$stripe_run/parasitics/$corner.spef" --instances u_stripe0 u_stripe1 u_stripe2 u_stripe3 \
    --out "$out/top/parasitics/flat_$corner.spef"
done

# Limits: 50 ps at the slow corner, the earlier spread at the fast corner
slow_limit="" fast_limit=""
if [ -n "$before" ]; then
  slow_limit=${TRUNK_SLOW_LIMIT:-0.050}
  fast_limit=$(python3 - "$before/fast_func/trunk.tsv" <<'EOF'
import sys
rows = [line.split("\t") for line in open(sys.argv[1]).read().splitlines()[1:]]
values = [float(row[2]) for row in rows]
if len(values) != 4:
    sys.exit("trunk check: FAIL %d partition pins in %s" % (len(values), sys.argv[1]))
print("%.4f" % (max(values) - min(values)))
EOF
)
fi

status=0
pids=()
for corner in slow fast; do
  for mode in func shift; do
    limit=$([ "$corner" = slow ] && echo "$slow_limit" || echo "$fast_limit")
    SCE_STRIPE_RUN="$stripe_run" SCE_TOP_RUN="$out/top" SCE_CORNER=$corner SCE_MODE=$mode \
      SCE_REPORTS="$out/${corner}_$mode" SCE_TRUNK_LIMIT="$limit" \
      sta -no_init -no_splash -threads 2 -exit scripts/trunk_report.tcl > "$out/${corner}_$mode.log" 2>&1 &
    pids+=($!)
  done
done
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
for corner in slow fast; do
  for mode in func shift; do
    log="$out/${corner}_$mode.log"
    if ! tail -1 "$log" | grep -q '^trunk report: \(PASS\|done\)'; then
      status=1
      grep 'trunk report: FAIL\|Error' "$log" | head -3 || tail -3 "$log"
    fi
    grep -A6 '^partition ' "$out/${corner}_$mode/trunk.rpt" 2>/dev/null | sed "s/^/$corner $mode: /" || status=1
  done
done
if [ $status -ne 0 ]; then
  echo "trunk check: FAIL"
  exit 1
fi
echo "trunk check: $([ -n "$before" ] && echo PASS || echo done)"
