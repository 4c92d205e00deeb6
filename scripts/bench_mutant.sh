#!/bin/bash
# ---------------------------------------------------------------------------
# bench_mutant.sh : partition testbench on a mutated copy of the RTL
# ---------------------------------------------------------------------------
# bench_mutant.sh BUILD_DIR MUTANT pass|fail CASE:STRIPE...
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
mutant=$2
wanted=$3
shift 3

# Scratch copy, so that the checkout's RTL is never touched
copy=$build/$mutant
rm -rf "$copy"
mkdir -p "$copy"
mkdir -p "$copy/designs"
cp -r "$root/rtl" "$root/tb" "$root/tests" "$root/scripts" "$copy/"
cp "$root/designs/sce_stripe.json" "$copy/designs/"

# Each mutant is drawn in the partition under test alone
python3 - "$copy/rtl" "$mutant" <<'EOF'
import sys

folder, mutant = sys.argv[1], sys.argv[2]
instance = '''
  bit mutated;
  initial begin
    mutated = $sformatf("%m") == "sce_stripe_tb.dut.u_region_path.INSTANCE";
    if (mutated) $display("mutant applied in %m");
  end
'''
edits = {
    # key kept at a merge of two classes, bit 3 of b_line inverted
    'keep_newer': ('sce_seam_keys.sv', 'u_seam_keys',
                   '  assign m_keep_newer = a_line > b_line;\n',
                   "  assign m_keep_newer = a_line > (mutated ? b_line ^ 12'd8 : b_line);\n"),
    # label memory write enable stuck at 1
    'label_write': ('sce_sram_2p512x16.sv', 'u_label_ram',
                    '  assign b_enable = b_en_in & ~scan_en;\n',
                    '  assign b_enable = (mutated | b_en_in) & ~scan_en;\n'),
}
file_name, name, old, new = edits[mutant]
path = f'{folder}/{file_name}'
text = open(path).read()
if text.count(old) != 1:
    raise SystemExit(f'{mutant}: line not found once in {file_name}')
text = text.replace(old, instance.replace('INSTANCE', name) + new)
open(path, 'w').write(text)
EOF

status=0
bash "$copy/scripts/bench_stripe.sh" "$copy/build" "$@" > "$copy/result.txt" 2>&1 || status=$?
cat "$copy/result.txt"
for run in "$@"; do
  if ! grep -q "^mutant applied in" "$copy/build/${run%:*}_${run#*:}.log"; then
    echo "mutant $mutant: not applied in run $run"
    exit 1
  fi
done
if [ "$wanted" = fail ] && [ $status -eq 0 ]; then
  echo "mutant $mutant: every run passed, a failure was expected"
  exit 1
fi
if [ "$wanted" = pass ] && [ $status -ne 0 ]; then
  echo "mutant $mutant: a run failed, every run was expected to pass"
  exit 1
fi
echo "mutant $mutant: runs $([ $status -eq 0 ] && echo passed || echo failed) as expected"
