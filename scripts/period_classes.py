#!/usr/bin/env python3
# Failing endpoints by class
"""Sort the failing setup endpoints of a timing run into the plan's classes, and measure each class's worst path."""

import json
import sys

# Classes in the order in which they are tried, by start and end instance
CLASSES = [
    ("Ports", lambda start, end: "." not in start.split("/")[0] or "." not in end.split("/")[0]),
    ("Ring write bus", lambda start, end: start.startswith("u_regs.held_wdata") or end.startswith("u_regs.wdata_square")),
    ("Wire across the strip", lambda start, end: start.startswith(("u_ref_store", "u_input")) and end.startswith(("u_correlator", "u_ref_store"))),
    ("Fit loop", lambda start, end: end.startswith("u_freq_fit")),
    ("Window bank and result", lambda start, end: end.startswith(("u_window_bank", "u_window_result"))),
    ("Output unit", lambda start, end: end.startswith("u_result_out")),
]
OTHER = "Anything else"
REPEATERS = ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__inv_", "sky130_fd_sc_hd__clkbuf_", "sky130_fd_sc_hd__clkinv_")


def classify(start, end):
    for name, rule in CLASSES:
        if rule(start, end):
            return name
    return OTHER


def measure(check):
    """Split a path's data delay into wire, repeater and logic delay, and sum its net lengths."""
    points = check["source_path"]
    wire = repeater = logic = length = 0.0
    stages = 0
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if after["instance"] != before["instance"] or after["instance"] == "":
            wire += step
            length += abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])
            continue
        stages += 1
        if after["cell"].startswith(REPEATERS):
            repeater += step
        else:
            logic += step
    first, last = points[0], points[-1]
    span = abs(last["x"] - first["x"]) + abs(last["y"] - first["y"])
    return {"wire_ns": wire * 1e9, "repeater_ns": repeater * 1e9, "logic_ns": logic * 1e9,
            "length_um": length * 1e6, "span_um": span * 1e6, "stages": stages, "skew_ns": skew(check) * 1e9}


def skew(check):
    """Launch clock arrival less capture clock arrival, zero where a port ends the path."""
    if not check.get("source_clock_path") or not check.get("target_clock_path"):
        return 0.0
    return check["source_clock_path"][-1]["arrival"] - check["target_clock_path"][-1]["arrival"]


def main():
    arguments = sys.argv[1:]
    none_ok = "--none-failing-ok" in arguments
    paths, out = [argument for argument in arguments if argument != "--none-failing-ok"][:2]
    with open(paths) as handle:
        checks = json.load(handle)["checks"]
    print(f"period classes: {len(checks)} failing endpoints in {paths}")
    classes = {}
    for check in checks:
        if check["slack"] >= 0:
            continue
        name = classify(check["startpoint"], check["endpoint"])
        entry = classes.setdefault(name, {"endpoints": 0, "total_ns": 0.0, "skew_ns": 0.0, "worst": None})
        entry["endpoints"] += 1
        entry["skew_ns"] += skew(check) * 1e9
        entry["total_ns"] += check["slack"] * 1e9
        if entry["worst"] is None or check["slack"] < entry["worst"]["slack"]:
            entry["worst"] = check
    if not classes:
        if none_ok and not checks:
            with open(out, "w") as handle:
                json.dump({}, handle)
            print("period classes: no endpoint fails")
            return
        sys.exit("period classes: no failing endpoint read")
    rows = []
    for name in [name for name, _ in CLASSES] + [OTHER]:
        if name not in classes:
            rows.append({"class": name, "endpoints": 0})
            continue
        entry = classes[name]
        worst = entry["worst"]
        row = {"class": name, "endpoints": entry["endpoints"], "total_ns": round(entry["total_ns"], 3),
               "worst_ns": round(worst["slack"] * 1e9, 3),
               "mean_skew_ns": round(entry["skew_ns"] / entry["endpoints"], 3), "start": worst["startpoint"], "end": worst["endpoint"]}
        row.update({key: round(value, 3) if isinstance(value, float) else value for key, value in measure(worst).items()})
        rows.append(row)
        print(f"period classes: {name}: {row['endpoints']} endpoints, worst {row['worst_ns']} ns, "
              f"{row['start']} -> {row['end']}, wire {row['wire_ns']} ns, repeaters {row['repeater_ns']} ns, "
              f"logic {row['logic_ns']} ns, {row['stages']} cells, nets {row['length_um']:.0f} um, span {row['span_um']:.0f} um, "
              f"skew {row['skew_ns']} ns (class mean {row['mean_skew_ns']} ns)")
    with open(out, "w") as handle:
        json.dump(rows, handle, indent=1)
        handle.write("\n")
    print(f"period classes: wrote {out}")


main()
