#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
WORK = os.path.join(ROOT, "build", "refit", "mutants")

# file, original text, mutated text, case that must catch it
MUTANTS = [
    ("sic_capture.v", "window_start = line_taps[loop_delay];",
     "window_start = line_taps[loop_delay - 8'd1];", "k16_restart"),
    ("sic_capture.v", "(window_count == 3'd7)", "(window_count == 3'd6)", "k16_restart"),
    ("sic_capture.v", "end else if (arm | window_miss) begin", "end else if (arm) begin",
     "k16_same_edge"),
    ("sic_capture.v", "end else if (arm | window_miss) begin\n            armed          <= 1'b1;\n            transmit_index <= 9'd0;",
     "end else if (arm | window_miss) begin\n            armed          <= 1'b1;\n            transmit_index <= {8'd0, tap_take & ~arm};",
     "k16_same_edge"),
    ("sic_gram.v", "& ~finished & even_cycle;", "& ~finished;", "k6"),
    ("sic_term_generator.v", "square_i + product[31:0] + 32'd16384", "square_i + product[31:0]",
     "k16_restart"),
    ("sic_term_generator.v", "5'd13:   operand_x = previous_i;", "5'd13:   operand_x = now_i;",
     "k16_restart"),
    ("sic_gram.v", "assign lane_addend_re = pair_first_q ? 56'd0",
     "assign lane_addend_re = 1'b0 ? 56'd0", "k12_delay0"),
    ("sic_gram.v", "bit_length > 6'd23 ? bit_length - 6'd23", "bit_length > 6'd22 ? bit_length - 6'd22",
     "k12_delay0"),
    ("sic_gram.v", "wire        b_absent   = issue_b & pair_single_q;",
     "wire        b_absent   = 1'b0;", "k9_terms12"),
    ("sic_lane.v", "wire subtract_im = conjugate;", "wire subtract_im = 1'b0;", "k12_delay0"),
    ("sic_refit.v", "largest_lag = 2'd2;", "largest_lag = 2'd3;", "k6"),
]


def main():
    caught = 0
    for number, (name, original, mutated, case) in enumerate(MUTANTS):
        folder = os.path.join(WORK, f"m{number}")
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), folder)
        path = os.path.join(folder, name)
        with open(path) as handle:
            text = handle.read()
        if original not in text:
            print(f"FAIL mutant {number}: text not found in {name}")
            continue
        with open(path, "w") as handle:
            handle.write(text.replace(original, mutated))
        run = subprocess.run([sys.executable, os.path.join(ROOT, "tests", "unit", "refit", "run.py"),
                              "--only", case, "--rtl", folder], capture_output=True, text=True)
        if run.returncode != 0:
            caught += 1
            print(f"mutant {number} ({name}: {mutated}) caught by {case}")
        else:
            print(f"FAIL mutant {number} ({name}: {mutated}) survives {case}")
    print(f"{caught} passed, {len(MUTANTS) - caught} failed")
    return 0 if caught == len(MUTANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
