#!/usr/bin/env python3
# Unit bench cases against surviving mutants

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

# Unit bench runs
BENCHES = {
    "freq_fit": ["sh", "tests/unit/freq_fit/run.sh", "", "30", "normalizer"],
    "back": ["sh", "tests/unit/back/run.sh"],
    "front": ["sh", "tests/unit/front/run.sh"],
}

# Each mutant as the draw describes it: bench, file, text and replacement, and the line that the bench must print
# on it
# The normalizer's length keeps bit 65's test, as the draw changes the length of bits 64 to 0 below it, and only in the
# compare with 16.
NORMALIZER = "if (bit_length(normalize_value) > 7'd16)"
MUTANTS = {
    # Default draw: bit 1 of the normalizer's length inverted in its compare with 16
    "normalizer_length_bit1": ("freq_fit", "pca_freq_fit.sv", NORMALIZER,
                               "if ((normalize_value[65] ? 7'd66 : "
                               "(bit_length({1'b0, normalize_value[64:0]}) ^ 7'd2)) > 7'd16)",
                               r"fit_phase is .*, expected"),

    # Default draw: bit 5 of the normalizer's length stuck at 1 in its compare with 16
    "normalizer_length_bit5": ("freq_fit", "pca_freq_fit.sv", NORMALIZER,
                               "if ((normalize_value[65] ? 7'd66 : "
                               "(bit_length({1'b0, normalize_value[64:0]}) | 7'd32)) > 7'd16)",
                               r"fit_phase is .*, expected"),

    # Draw of seed 2: the output's last flag reset to 1
    "output_last_reset": ("back", "pca_result_out.sv", "output_last <= 1'b0;", "output_last <= 1'b1;",
                          r"last flag without a beat"),

    # Draw of seed 2: the last clock's move stuck at 1 in the output FIFO's room
    "room_moved": ("back", "pca_result_out.sv", "BEATS - record_beats + {5'd0, moved};",
                   "BEATS - record_beats + {5'd0, 1'b1};", r"result_out_check: clock .* expected"),

    # Set aside by the command in the draw of seed 3: bank 5's closing term inverted in its port-0 gate enable
    "closing_bank5": ("front", "pca_ref_bank.sv", ".p0_closing (p0_captured),",
                      ".p0_closing (BANK == 3'd5 ? ~p0_captured : p0_captured),",
                      r"macro clock check: .*access not closed"),
}


# Run one bench on one RTL folder into its own log, and give its exit code and log
def run_bench(bench, rtl, work):
    command = BENCHES[bench]
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "bench.log")
    environment = dict(os.environ, RTL_DIR=rtl, WORK=os.path.join(work, bench))
    with open(log, "w") as handle:
        code = subprocess.call(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    return code, open(log).read()


# Copy the RTL with the mutant's one change
def write_copy(rtl, folder, name):
    bench, target, old, new, _ = MUTANTS[name]
    copy = os.path.join(folder, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(rtl, copy)
    path = os.path.join(copy, target)
    text = open(path).read()
    count = text.count(old)
    if count != 1:
        return None, f"the text to change occurs {count} times in {target}"
    open(path, "w").write(text.replace(old, new))
    return copy, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("mutants", nargs="+", choices=sorted(MUTANTS))
    args = parser.parse_args()
    rtl = os.path.abspath(args.rtl)
    work = os.path.abspath(args.work)
    failed = []

    # Check that each bench passes on the RTL as it is
    for bench in sorted({MUTANTS[name][0] for name in args.mutants}):
        started = time.time()
        print(f"bench_catches: {bench} on {rtl}", flush=True)
        code, _ = run_bench(bench, rtl, os.path.join(work, "unchanged", bench))
        seconds = int(time.time() - started)
        if code == 0:
            print(f"bench_catches: {bench} passed on the unchanged RTL in {seconds} s", flush=True)
        else:
            print(f"bench_catches: FAIL, {bench} failed on the unchanged RTL, see {work}/unchanged/{bench}/bench.log")
            failed.append(bench)

    # Expect each bench to fail on its mutant's copy, with its own message
    for name in args.mutants:
        bench, _, _, _, message = MUTANTS[name]
        folder = os.path.join(work, name)
        copy, problem = write_copy(rtl, folder, name)
        if problem:
            print(f"bench_catches: FAIL, {name}: {problem}")
            failed.append(name)
            continue
        started = time.time()
        print(f"bench_catches: {bench} on mutant {name} in {copy}", flush=True)
        code, log = run_bench(bench, copy, folder)
        seconds = int(time.time() - started)
        caught = re.search(".*" + message + ".*", log)
        if code != 0 and caught:
            print(f"bench_catches: {name} caught by {bench} in {seconds} s: {caught.group(0).strip()}", flush=True)
        else:
            print(f"bench_catches: FAIL, {name} not caught by {bench} (exit {code}), see {folder}/bench.log")
            failed.append(name)

    if failed:
        print("bench_catches: FAIL:", " ".join(failed))
        return 1
    print("bench_catches: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
