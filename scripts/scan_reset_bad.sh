#!/bin/bash
# ---------------------------------------------------------------------------
# scan_reset_bad.sh : the scan_reset test on RTL whose median scan flag
# has no reset
# ---------------------------------------------------------------------------
# scan_reset_bad.sh BUILD_DIR
# Passes only when the test fails on a star flux of frame 0 after the reset.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)

# Scratch copy, so that the checkout's RTL is never touched
rm -rf "$build/copy"
mkdir -p "$build/copy"
cp -r "$root/rtl" "$build/copy/"
cp "$root/design.json" "$build/copy/"
python3 - "$build/copy/rtl/sce_median_scan.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
line = "      active      <= 1'b0;\n"
if text.count(line) != 1:
    raise SystemExit('the reset line of the scan flag is not found once')
open(path, 'w').write(text.replace(line, ''))
PY

status=0
RTL_DIR="$build/copy/rtl" BUILD_DIR="$build/run" bash "$root/tb/directed/scan_reset/run.sh" || status=$?
if [ $status -eq 0 ]; then
  echo "scan_reset_bad: the test passed on the scan flag without its reset, a failure was expected"
  exit 1
fi
if ! grep -m1 -E 'MISMATCH scan_reset: frame 0 beat [0-9]+: flux' "$build/run/scan_reset.log"; then
  echo "scan_reset_bad: the test failed, but not on a star flux of frame 0"
  exit 1
fi
echo "scan_reset_bad: failed as expected"
