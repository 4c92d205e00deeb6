#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutants.py : show that each region path check fails on a broken design
# ---------------------------------------------------------------------------
"""Each mutant edits a copy of the RTL under build/region_path/mutants/, builds
the unit testbench on it and runs the case that must catch it. The run fails
if any mutant survives."""

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
UNIT = os.path.join(ROOT, "tb", "unit", "region_path")
BUILD = os.path.join(ROOT, "build", "region_path", "mutants")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

SOURCES = ["sce_pkg.sv", "sce_clock_gate.sv", "sce_sram_2p512x16.sv", "sce_sram_1p256x64.sv", "sce_labeller.sv",
           "sce_run_accum.sv", "sce_seam_keys.sv", "sce_closure.sv", "sce_record_port.sv",
           "sce_region_path.sv"]

MODELS = ["RM_IHPSG13_2P_512x16_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
          "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# name, file, text, replacement, case that must fail
MUTANTS = [
    ("withhold_one_line", "sce_labeller.sv",
     "use_low_next  = rotate ? use_high : use_low;",
     "use_low_next  = rotate ? (use_high & use_low) : use_low;", "reuse"),
    ("withhold_none", "sce_labeller.sv",
     "& ~free_hot & ~(fold_withhold ? '0 : fold_hot);",
     "& ~free_hot & ~fold_hot;", "reuse"),
    ("search_misses_gathered", "sce_labeller.sv",
     "use_high_next = (use_high_next | alloc_hot) & ~free_hot & ~(fold_withhold ? '0 : fold_hot);",
     "use_high_next = (use_high_next | alloc_hot) & ~(fold_withhold ? '0 : fold_hot);", "refill"),
    ("line_tag_stuck", "sce_run_accum.sv",
     "assign push_tag = (acc_line == tag_line[tag_now]) ? tag_now : ~tag_now;",
     "assign push_tag = tag_now;", "random"),
    ("fold_drops_member", "sce_run_accum.sv",
     "        p2_i  <= mem_rdata_in[33:0];",
     "        p2_i  <= '0;", "random"),
    ("max_keeps_first", "sce_closure.sv",
     "assign new_is_max = !max_valid || (g_sums[33:0] > max_sums[33:0]);",
     "assign new_is_max = !max_valid;", "random"),
    ("no_link_on_merge", "sce_seam_keys.sv",
     "assign m_link       = merge_active &&",
     "assign m_link       = 1'b0 && merge_active &&", "seams"),
    ("last_before_run_end", "sce_seam_keys.sv",
     "assign close_right_last  = b_one && b_ended;",
     "assign close_right_last  = b_one;", "seams"),
    ("no_early_closure", "sce_labeller.sv",
     "assign passed_final = passed && !edge_run &&",
     "assign passed_final = 1'b0 && passed && !edge_run &&", "dense128"),
    ("no_wait_last_line", "sce_seam_keys.sv",
     "parameter int TIMEOUT     = 128",
     "parameter int TIMEOUT     = 0", "seams"),
    ("flush_waits_for_ring", "sce_closure.sv",
     "assign defer = g_state == G_RING && f_state == F_GATHER && ring_full;",
     "assign defer = 1'b0;", "ring"),
    ("deferred_class_kept", "sce_closure.sv",
     "      label_push = new_is_max;\n      ring_max   = 1'b1;",
     "      label_push = new_is_max;\n      ring_max   = 1'b0;", "ring"),
]

# Bench and check options of a case, as run.sh gives them
OPTIONS = {
    "ring": (["+credit_min=100", "+credit=0"], ["--frame-max-cycles", "1100"]),
}


def run(command, cwd):
    return subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def main():
    survivors = []
    for name, source, text, replacement, case in MUTANTS:
        work = os.path.join(BUILD, name)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        files = []
        for item in SOURCES:
            body = open(os.path.join(ROOT, "rtl", item)).read()
            if item == source:
                if text not in body:
                    print(f"{name}: pattern not found in {source}")
                    survivors.append(name)
                    break
                body = body.replace(text, replacement)
            path = os.path.join(work, item)
            open(path, "w").write(body)
            files.append(path)
        else:
            files += [os.path.join(SRAM, m) for m in MODELS]
            files.append(os.path.join(ROOT, "tb", "cells", "sg13g2_slgcp_1.v"))
            files.append(os.path.join(UNIT, "tb_region_path.sv"))
            build = run(["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "-Wno-fatal",
                         "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "--top-module", "tb_region_path",
                         "-Mdir", "obj", "-o", "tb_region_path"] + files, work)
            if build.returncode != 0:
                print(f"{name}: build failed")
                survivors.append(name)
                continue
            pace, limits = OPTIONS.get(case, ([], []))
            run([sys.executable, os.path.join(UNIT, "gen_vectors.py"), case, "--out", work], work)
            run(["./obj/tb_region_path", f"+vectors={case}.vec", f"+log={case}.log"] + pace, work)
            check = run([sys.executable, os.path.join(UNIT, "check_records.py"),
                         f"{case}.json", f"{case}.log"] + limits, work)
            verdict = check.stdout.strip().splitlines()[-1]
            first = [line.strip() for line in check.stdout.splitlines() if "ERROR" in line][:1]
            print(f"{name:22s} {case:9s} {'killed' if check.returncode else 'SURVIVED'}  {first[0] if first else verdict}")
            if check.returncode == 0:
                survivors.append(name)
    print("MUTANTS PASS" if not survivors else f"MUTANTS FAIL: {', '.join(survivors)}")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
