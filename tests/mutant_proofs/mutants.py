#!/usr/bin/env python3
# Mutant copies of the source for the equivalence proofs

import json
import os
import re
import sys

# Each mutant as the draw describes it: harness, file, text and replacement
MUTANTS = {
    # Default draw: the statistics phase lane's data gate with its test enable stuck at 1
    "data_gate_test_enable": ("stats", "rtl/pca_stats_lane.sv",
                 "pca_clock_gate u_data_gate (\n    .clk         (clk),\n    .enable      (load_data),\n"
                 "    .test_enable (scan_en),",
                 "pca_clock_gate u_data_gate (\n    .clk         (clk),\n    .enable      (load_data),\n"
                 "    .test_enable (SIGNED_VALUE ? 1'b1 : scan_en),"),

    # Default draw: the read-modify-write's first step reset to 1 instead of 0
    "job_read_reset": ("stats_differing_writes", "rtl/pca_stats.sv", "job_read <= 1'b0;", "job_read <= 1'b1;"),

    # Default draw: the phase bank's port 0 selected in every clock
    "phase_select": ("stats", "rtl/pca_stats.sv",
                  "p0_select_phase <= accumulate | job_read | job_write_value | job_write_square | "
                  "(read_issue & ~stats_addr[8]);",
                  "p0_select_phase <= 1'b1 | (read_issue & ~stats_addr[8]);"),

    # Draw of seed 2: an accumulator kept active across a pulse start
    "accumulator_active": ("unit:pca_window_bank:prod_start == (prod_valid && prod_first)", "rtl/pca_window_bank.sv",
                 "(sample_next && active[a] && !finish_select[a])",
                 "(1'b1 && active[a] && !finish_select[a])"),

    # Draw of seed 2: bit 6 of the fit's held window position inverted at every clock
    "held_position_bit6": ("block", "rtl/pca_freq_fit.sv",
                 "  always_ff @(posedge clk) begin\n    if (res_valid) begin\n      held_position <= res_position;\n",
                 "  always_ff @(posedge clk) begin\n"
                 "    held_position <= (res_valid ? res_position : held_position) ^ 7'h40;\n"
                 "    if (res_valid) begin\n"),

    # Draw of seed 3: the last entry of the ring FIFO loaded whenever the write pointer stands on it
    "fifo_last_entry": ("unit:pca_ring_node", "rtl/pca_ring_fifo.sv",
                        ".enable      (write_enable && (write_pointer == 5'(i))),",
                        ".enable      ((write_enable || i == DEPTH - 1) && (write_pointer == 5'(i))),"),

    # A change that the bench catches, which the proof must refuse: a statistics read answered a clock early
    "observable": ("stats", "rtl/pca_stats.sv", "stats_done_ack <= read_capture;", "stats_done_ack <= read_wait;"),
}


# Rename every module of the source so that the copy stands beside the original
def rename(text, names):
    for name in names:
        text = re.sub(r"\b%s\b" % name, name + "_mutant", text)
    return text


def main():
    root, folder, mutant = sys.argv[1:4]
    harness, target, old, new = MUTANTS[mutant]
    files = json.load(open(os.path.join(root, "design.json")))["files"]
    if harness.startswith("stats"):
        files = ["rtl/pca_stats.sv", "rtl/pca_stats_lane.sv"]
    names = []
    for name in files:
        names += re.findall(r"^module\s+(\w+)", open(os.path.join(root, name)).read(), re.M)

    # Copy the source with the change
    written = []
    for name in files:
        text = open(os.path.join(root, name)).read()
        if name == target:
            count = text.count(old)
            if count != 1:
                sys.exit(f"mutant {mutant}: the text to change occurs {count} times in {name}")
            text = text.replace(old, new)
        path = os.path.join(folder, os.path.basename(name).replace(".sv", "_mutant.sv"))
        with open(path, "w") as handle:
            handle.write(rename(text, names))
        written.append(path)

    # Take the mutant side of the statistics harness from its original side
    if harness.startswith("stats"):
        text = open(os.path.join(root, "tests", "mutant_proofs", "stats_equivalence.sv")).read()
        side = re.search(r"module stats_side \(.*?endmodule\n", text, re.S).group(0)
        path = os.path.join(folder, "stats_side_mutant.sv")
        with open(path, "w") as handle:
            handle.write(rename(side.replace("module stats_side (", "module stats_side_mutant ("), names))
        written.append(path)
    print(harness)
    print(" ".join(written))


if __name__ == "__main__":
    main()
