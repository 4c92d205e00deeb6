# ---------------------------------------------------------------------------
# view_bad_early.py : a timing view with its early clock-to-output arcs made
# earlier, as a bad input of the view check
# ---------------------------------------------------------------------------
#
# Early arcs stand in the timing groups that carry an sdf_cond. Every value
# of their cell_rise and cell_fall tables is multiplied by the factor, so a
# factor under 1 puts them on the pessimistic side for hold, beyond the
# check's bound when it is far enough from 1.

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--view", required=True)
parser.add_argument("--factor", type=float, default=0.97)
parser.add_argument("--out", required=True)
options = parser.parse_args()

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")

lines = open(options.view).read().split("\n")
out = []
scaled = 0
at = 0
while at < len(lines):
    line = lines[at]
    if line.strip().startswith("timing()"):
        # The group runs to the brace that closes it
        depth, group = 0, []
        while True:
            group.append(lines[at])
            depth += lines[at].count("{") - lines[at].count("}")
            at += 1
            if depth == 0:
                break
        early = any("sdf_cond" in text for text in group)
        table = None
        for text in group:
            stripped = text.strip()
            if stripped.startswith(("cell_rise", "cell_fall")):
                table = True
            elif stripped.endswith("{"):
                table = False
            if early and table and ("values" in text or stripped.startswith('"')):
                # Only the numbers after the opening parenthesis of values()
                head, bracket, tail = text.partition("(") if "values" in text else ("", "", text)
                tail = NUMBER.sub(lambda found: "%.5f" % (float(found.group()) * options.factor), tail)
                text = head + bracket + tail
                scaled += 1
            out.append(text)
        continue
    out.append(line)
    at += 1

if not scaled:
    raise SystemExit("view bad early: FAIL no early table found in %s" % options.view)
open(options.out, "w").write("\n".join(out))
print("view bad early: %d table rows of early arcs scaled by %g into %s" % (scaled, options.factor, options.out))
