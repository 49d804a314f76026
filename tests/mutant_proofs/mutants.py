#!/usr/bin/env python3
# Mutant copies of the source for the equivalence proofs

import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# Each mutant as the draw describes it: harness, file, text and replacement (or lists of both), and the harness's rules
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
    "accumulator_active": ("unit:pca_window_bank", "rtl/pca_window_bank.sv",
                 "(sample_next && active[a] && !finish_select[a])",
                 "(1'b1 && active[a] && !finish_select[a])",
                 ["assume prod_start == (prod_valid && prod_first)", "helpers window_helpers.svh"]),

    # The same mutant on release 2.0's window bank, whose accumulators split their sums and register their own loads
    "accumulator_active_split": ("unit:pca_window_bank", "rtl/pca_window_bank.sv",
                 "(sample_next && active[a] && !finish_select[a])",
                 "(1'b1 && active[a] && !finish_select[a])",
                 ["assume prod_start == (prod_valid && prod_first)", "helpers window_split_helpers.svh"]),

    # Draw of seed 2: bit 6 of the fit's held window position inverted at every clock, in three parts for the block
    # The fit alone gives every output alike, and the window position alike with each window result, when window results
    # come at least 16 clocks apart or a reset lies between them, which the window rate proof shows. The statistics unit
    # and the output unit then give every output alike when the window position is free in the clocks without a result.
    "held_position_fit": ("unit:pca_freq_fit", "rtl/pca_freq_fit.sv",
                 "  always_ff @(posedge clk) begin\n    if (res_valid) begin\n      held_position <= res_position;\n",
                 "  always_ff @(posedge clk) begin\n"
                 "    held_position <= (res_valid ? res_position : held_position) ^ 7'h40;\n"
                 "    if (res_valid) begin\n",
                 ["gap res_valid clk_rst 16", "compare fit_position a_fit_valid"]),
    "held_position_stats": ("stats_position", "rtl/pca_stats.sv", None, None),
    "held_position_output": ("unit:pca_result_out", "rtl/pca_result_out.sv", None, None,
                             ["free fit_position !fit_valid"]),

    # Draw of seed 3: the last entry of the ring FIFO loaded whenever the write pointer stands on it
    # The FIFO alone, below full as the ring bound proof shows of the node with its crossing, gives the same head
    # whenever it holds a byte. The node reads the head only then, which the second part shows with a free head while
    # the FIFO is empty.
    "fifo_last_entry": ("unit:pca_ring_fifo", "rtl/pca_ring_fifo.sv",
                        ".enable      (write_enable && (write_pointer == 5'(i))),",
                        ".enable      ((write_enable || i == DEPTH - 1) && (write_pointer == 5'(i))),",
                        ["assume u_a.count <= 6'd31", "compare head !a_empty", "helpers fifo_helpers.svh"]),
    "fifo_head_use": ("unit:pca_ring_node", "rtl/pca_ring_node.sv",
                      ["  pca_ring_fifo u_fifo (", "    .head      (fifo_head),"],
                      ["  logic [8:0] fifo_head_stored;\n  logic [8:0] fifo_head_any;\n\n"
                       "  assign fifo_head = fifo_empty ? fifo_head_any : fifo_head_stored;\n\n"
                       "  pca_ring_fifo u_fifo (", "    .head      (fifo_head_stored),"]),

    # A change that the bench catches, which the proof must refuse: a statistics read answered a clock early
    "observable": ("stats", "rtl/pca_stats.sv", "stats_done_ack <= read_capture;", "stats_done_ack <= read_wait;"),

    # A change that the window bank harness of release 2.0 must refuse: an active accumulator that adds the held sample
    # again in a clock without one
    "observable_window": ("unit:pca_window_bank", "rtl/pca_window_bank.sv",
                          "enable[a] = load[a] || (sample_next && active[a]);", "enable[a] = load[a] || active[a];",
                          ["assume prod_start == (prod_valid && prod_first)", "helpers window_split_helpers.svh"]),
}


# Rename every module of the source so that the copy stands beside the original
def rename(text, names):
    for name in names:
        text = re.sub(r"\b%s\b" % name, name + "_mutant", text)
    return text


def main():
    source, folder, mutant = sys.argv[1:4]
    entry = MUTANTS[mutant]
    harness, target, old, new = entry[:4]
    rules = entry[4] if len(entry) > 4 else []
    files = ["rtl/" + os.path.basename(name) for name in json.load(open(os.path.join(source, "design.json")))["files"]]
    if harness.startswith("stats"):
        files = ["rtl/pca_stats.sv", "rtl/pca_stats_lane.sv"]
    names = []
    for name in files:
        names += re.findall(r"^module\s+(\w+)", open(os.path.join(source, name)).read(), re.M)

    # Copy the source with the change, or unchanged where the harness itself makes the difference
    written = []
    for name in files:
        text = open(os.path.join(source, name)).read()
        if name == target and old is not None:
            for before, after in zip(*((old, new) if isinstance(old, list) else ([old], [new]))):
                count = text.count(before)
                if count != 1:
                    sys.exit(f"mutant {mutant}: the text to change occurs {count} times in {name}")
                text = text.replace(before, after)
        path = os.path.join(folder, os.path.basename(name).replace(".sv", "_mutant.sv"))
        with open(path, "w") as handle:
            handle.write(rename(text, names))
        written.append(path)

    # Take the mutant side of the statistics harness from its original side
    if harness.startswith("stats"):
        text = open(os.path.join(HERE, "stats_equivalence.sv")).read()
        side = re.search(r"module stats_side \(.*?endmodule\n", text, re.S).group(0)
        path = os.path.join(folder, "stats_side_mutant.sv")
        with open(path, "w") as handle:
            handle.write(rename(side.replace("module stats_side (", "module stats_side_mutant ("), names))
        written.append(path)
    print(harness)
    print(" ".join(written))
    print(" ;; ".join(rules))


if __name__ == "__main__":
    main()
