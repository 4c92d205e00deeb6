#!/bin/bash
# ---------------------------------------------------------------------------
# bench_mutant.sh : partition testbench on a mutated copy of the RTL
# ---------------------------------------------------------------------------
# bench_mutant.sh BUILD_DIR MUTANT pass|fail CASE:STRIPE[:NEIGHBOUR_DELAY]...
# MUTANT_BENCH=top runs the top's testbench on CASE... instead, with the
# mutant in partition u_stripe$MUTANT_STRIPE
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
cp "$root/design.json" "$copy/"

bench=${MUTANT_BENCH:-stripe}
scope=sce_stripe_tb.dut
if [ "$bench" = top ]; then
  scope=sce_top_tb.dut.u_stripe${MUTANT_STRIPE:-1}
fi

# Each mutant is drawn in the partition under test alone
python3 - "$copy/rtl" "$mutant" "$scope" <<'EOF'
import sys

folder, mutant, scope = sys.argv[1], sys.argv[2], sys.argv[3]
instance = '''
  bit mutated;
  initial begin
    mutated = $sformatf("%m") == "SCOPE.INSTANCE";
    if (mutated) $display("mutant applied in %m");
  end
'''

# File, instance in the partition, line, its mutation, and the module-level line
# that the mutant's flag goes before when the mutated line lies in a process
edits = {
    # key kept at a merge of two classes, bit 3 of b_line inverted
    'keep_newer': ('sce_seam_keys.sv', 'u_region_path.u_seam_keys',
                   '  assign m_keep_newer = a_line > b_line;\n',
                   "  assign m_keep_newer = a_line > (mutated ? b_line ^ 12'd8 : b_line);\n", None),
    # FRAME_MAX count with bit 1 stuck at 1 on the adder's input, so it never
    # reads zero and FRAME_END never waits (sign-off's survivor 3 of release run f08)
    'maxima_bit1': ('sce_record_port.sv', 'u_region_path.u_record_port',
                    "      maxima_ahead <= maxima_ahead + 3'(send_seam && head_type == REC_FRAME_MAX) - 3'(send_end);\n",
                    "      maxima_ahead <= (maxima_ahead | (mutated ? 3'd2 : 3'd0)) + 3'(send_seam && head_type == REC_FRAME_MAX) - 3'(send_end);\n",
                    '  // A frame-end record waits for the frame maximum of its own frame to leave\n'),
    # label memory write enable stuck at 1
    'label_write': ('sce_sram_2p512x16.sv', 'u_region_path.u_label_ram',
                    '  assign b_enable = b_en_in & ~scan_en;\n',
                    '  assign b_enable = (mutated | b_en_in) & ~scan_en;\n', None),
    # FRAME_MAX records that leave are not counted, so FRAME_END waits for good
    'frame_max_pending': ('sce_record_port.sv', 'u_region_path.u_record_port',
                          "      maxima_ahead <= maxima_ahead + 3'(send_seam && head_type == REC_FRAME_MAX) - 3'(send_end);\n",
                          "      maxima_ahead <= maxima_ahead + 3'(send_seam && head_type == REC_FRAME_MAX && !mutated) - 3'(send_end);\n",
                          '  // A frame-end record waits for the frame maximum of its own frame to leave\n'),
    # classes that wait for the line end close before the neighbour bits of the line are
    # applied, which only late neighbour bits show
    'snap_early': ('sce_labeller.sv', 'u_region_path.u_labeller',
                   '    if (snap_release_in) begin\n',
                   '    if (snap_release_in || mutated) begin\n',
                   '  // Next state of every flag; a later term overrides an earlier one\n'),
    # closing classes of odd labels passed over by the gather scan until the frame-end flush
    'gather_odd_late': ('sce_closure.sv', 'u_region_path.u_closure',
                        '        G_SCAN: begin\n          if (scan_closing_in) begin\n',
                        '        G_SCAN: begin\n          if (scan_closing_in && !(mutated && scan[0] && f_state == F_IDLE)) begin\n',
                        '  typedef enum logic [2:0] {G_SCAN, G_READ, G_WAIT, G_CLOSE, G_RING} g_state_t;\n'),
    # error bit of the FRAME_END record stuck at 0
    'frame_end_error': ('sce_closure.sv', 'u_region_path.u_closure',
                        "      ring_flags = {error_end, parity, 1'b1};\n",
                        "      ring_flags = {error_end & ~mutated, parity, 1'b1};\n",
                        "  // Entry: {3'b0, error, parity, frame end, sums}\n"),
    # no LENGTH pulse for a line marker before the 1024th pixel
    'length_silent': ('sce_pixel_front.sv', 'u_pixel_front',
                      "            abort        = 1'b1;\n            length_error = 1'b1;\n          end\n        end else begin\n",
                      "            abort        = 1'b1;\n            length_error = ~mutated;\n          end\n        end else begin\n",
                      "  always_comb begin\n    take         = 1'b0;\n"),
    # FRAME_MAX sums with bit 44 of Iy inverted
    'frame_max_sums': ('sce_closure.sv', 'u_region_path.u_closure',
                       "  assign held_sums_out = word_sums;\n",
                       "  assign held_sums_out = word_sums ^ {mutated & max_held, 121'd0};\n", None),
    # KEY_END at the end of a contact run names its key again in the second slot
    'key_end_slots': ('sce_seam_keys.sv', 'u_region_path.u_seam_keys',
                      "      seam_key_a_out  = slot(1'b1, b_line);\n    end else if (fe_end_last) begin\n",
                      "      seam_key_a_out  = slot(1'b1, b_line);\n      seam_key_b_out  = mutated ? slot(1'b0, b_line) : 14'd0;\n"
                      "    end else if (fe_end_last) begin\n",
                      "  function automatic logic [13:0] slot(input logic last, input logic [11:0] line);\n"),
    # FRAME_END no longer waits for the FRAME_MAX record of its frame
    'frame_end_overtakes': ('sce_record_port.sv', 'u_region_path.u_record_port',
                            "                        (maxima_ahead != 3'd0);\n",
                            "                        ((maxima_ahead != 3'd0) | mutated);\n",
                            "  // A frame-end record waits for the frame maximum of its own frame to leave\n"),
    # closing class kept as the frame maximum when it is the fainter one
    'max_swap': ('sce_closure.sv', 'u_region_path.u_closure',
                 '  assign new_is_max = !max_valid || (g_sums[33:0] > max_sums[33:0]);\n',
                 '  assign new_is_max = !max_valid || ((g_sums[33:0] > max_sums[33:0]) ^ mutated);\n', None),
    # frame maximum sent with the other frame parity
    'max_parity': ('sce_closure.sv', 'u_region_path.u_closure',
                   '  assign max_parity_out   = parity;\n',
                   '  assign max_parity_out   = parity ^ mutated;\n', None),
    # new labels tagged with the other frame parity
    'frame_tag': ('sce_labeller.sv', 'u_region_path.u_labeller',
                  "        entry_parity <= parity_now;\n",
                  "        entry_parity <= parity_now ^ mutated;\n",
                  '  logic parity_now;\n'),
    # early closures released while the seam keys unit holds the previous frame's flush
    'early_release': ('sce_labeller.sv', 'u_region_path.u_labeller',
                      '  assign release_early = keys_idle_in & ~line_end4;\n',
                      '  assign release_early = (keys_idle_in | mutated) & ~line_end4;\n', None),
}
if mutant not in edits:
    raise SystemExit(f'no mutant {mutant}')
file_name, name, old, new, anchor = edits[mutant]
path = f'{folder}/{file_name}'
text = open(path).read()
flag = instance.replace('SCOPE', scope).replace('INSTANCE', name)
for line in (old, anchor or old):
    if text.count(line) != 1:
        raise SystemExit(f'{mutant}: line not found once in {file_name}')
if anchor is None:
    text = text.replace(old, flag + new)
else:
    text = text.replace(anchor, flag + anchor).replace(old, new)
open(path, 'w').write(text)
EOF

status=0
if [ "$bench" = top ]; then
  bash "$copy/scripts/bench_cases.sh" "$copy/build" "$@" > "$copy/result.txt" 2>&1 || status=$?
else
  bash "$copy/scripts/bench_stripe.sh" "$copy/build" "$@" > "$copy/result.txt" 2>&1 || status=$?
fi
cat "$copy/result.txt"
for run in "$@"; do
  if ! grep -q "^mutant applied in" "$copy/build/${run//:/_}.log"; then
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
