#!/usr/bin/env python3
"""Sort setup paths into classes by the units at their two ends.

Reads a full path report (one path per endpoint, worst first, as
scripts/path_classes.tcl writes it) and writes a table of each class: its
endpoints below zero and in the report, its worst slack, the cells on its
worst path and on its deepest one, and the worst path of each class in full.
A report that holds no path, or a path that can't be read, fails the run.
"""
import argparse
import fnmatch
import re
import sys

LB = "u_front.u_line_buffer"
CORE = ["u_front.*", "u_direction.*", "u_merge.*", "u_output.*", "u_meta_pipe.*"]
CONTROL = ["u_control.*", "u_shadow.*", "u_core_reset_sync.*", "u_ctrl_reset_sync.*", "core_rst*", "ctrl_rst*"]

# The first rule that matches names the class: (class, start patterns, end
# patterns). "port" matches a port, "gate" a clock gate's enable.
RULES = [
    ("clock-gate enables", ["*"], "gate"),
    ("port registers: input", "port", ["*"]),
    ("port registers: output", ["*"], "port"),
    ("control to core", CONTROL, CORE),
    ("line-buffer read to window", [LB + ".*"], ["u_front.u_window.*"]),
    ("line-buffer writes and stations", ["u_front.*"], [LB + ".*"]),
    ("window to direction costs", ["u_front.u_window.*"], ["u_direction.g_lane*"]),
    ("direction costs within a lane", ["u_direction.g_lane*"], ["u_direction.g_lane*"]),
    ("costs to hysteresis choice", ["u_direction.g_lane*"], ["u_direction.u_hysteresis.*"]),
    ("hysteresis choice to interpolator", ["u_direction.u_hysteresis.*"], ["u_direction.g_*u_interpolator.*"]),
    ("window to interpolator", ["u_front.u_window.*"], ["u_direction.g_*u_interpolator.*"]),
    ("interpolator to merge", ["u_direction.*"], ["u_merge.*"]),
    ("merge to response banks", ["u_merge.*"], ["u_merge.g_*u_bank.*"]),
    ("response banks to bilinear step", ["u_merge.g_*u_bank.*"], ["u_merge.*"]),
    ("merge lane", ["u_merge.*"], ["u_merge.*"]),
    ("core to control", CORE, CONTROL),
    ("control", CONTROL, CONTROL),
]


def unit_of(name):
    parts = name.split(".")
    if parts[0] in ("u_front", "u_direction", "u_merge", "u_control") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def class_of(path):
    for name, starts, ends in RULES:
        if starts == "port":
            if not path["start_port"]:
                continue
        elif path["start_port"] or not matches(path["start"], starts):
            continue
        if ends == "gate":
            if path["end_gate"]:
                return name
            continue
        if ends == "port":
            if path["end_port"]:
                return name
            continue
        if not path["end_port"] and matches(path["end"], ends):
            return name
    start = "port" if path["start_port"] else unit_of(path["start"])
    end = "port" if path["end_port"] else unit_of(path["end"])
    return f"other: {start} to {end}"


POINT = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)*[\d.-]+\s+[\d.-]+\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def parse(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        arrival = block.split("data arrival time")[0]
        if not (start and end and group and slack):
            raise ValueError("unreadable path: " + block[:200])
        instances = []
        for line in arrival.splitlines():
            point = POINT.match(line)
            if point:
                instance = point.group(1).rsplit("/", 1)[0]
                if not instances or instances[-1] != instance:
                    instances.append(instance)
        paths.append({
            "start": start.group(1).replace("\\", ""),
            "start_port": "port" in start.group(2),
            "end": end.group(1).replace("\\", ""),
            "end_port": "port" in end.group(2),
            "end_gate": "gating" in end.group(2),
            "group": group.group(1),
            "slack": float(slack.group(1)),
            # The launching register is the first point; the cells after it are the path.
            "cells": max(len(instances) - 1, 0),
            "text": block.rstrip(),
        })
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--table", required=True)
    parser.add_argument("--paths-out", required=True, help="worst path of each class, in full")
    parser.add_argument("--limit", type=float, required=True, help="the report's slack limit, ps")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    with open(args.report) as handle:
        paths = parse(handle.read())
    if not paths:
        print(f"path classes: FAIL, no path in {args.report}")
        return 1

    classes = {}
    for path in paths:
        name = class_of(path)
        if path["group"] != "clk":
            name = f"{name} ({path['group']})"
        entry = classes.setdefault(name, {"failing": 0, "close": 0, "near": 0, "worst": path, "deepest": 0,
                                          "tns": 0.0})
        entry["near"] += 1
        if path["slack"] < 25:
            entry["close"] += 1
        if path["slack"] < 0:
            entry["failing"] += 1
            entry["tns"] += path["slack"]
        entry["deepest"] = max(entry["deepest"], path["cells"])
        if path["slack"] < entry["worst"]["slack"]:
            entry["worst"] = path

    # The classes of the rules in their order, then the rest; a class without an endpoint in
    # the report is listed as such.
    names = [rule[0] for rule in RULES]
    names += sorted(name for name in classes if name not in names)
    ranked = sorted(classes.items(), key=lambda item: item[1]["worst"]["slack"])
    width = max(len(name) for name in names)
    limit = format(args.limit, "g")
    lines = []
    if args.title:
        lines.append(args.title)
    lines.append(f"{'class':<{width}}  {'< 0':>5}  {'< 25':>5}  {'< ' + limit:>6}  "
                 f"{'worst ps':>8}  {'TNS ps':>8}  {'cells':>5}  {'deepest':>7}")
    for name in names:
        entry = classes.get(name)
        if entry is None:
            lines.append(f"{name:<{width}}  {0:>5}  {0:>5}  {0:>6}  {'> ' + limit:>8}")
            continue
        lines.append(f"{name:<{width}}  {entry['failing']:>5}  {entry['close']:>5}  {entry['near']:>6}  "
                     f"{entry['worst']['slack']:>8.1f}  {entry['tns']:>8.1f}  "
                     f"{entry['worst']['cells']:>5}  {entry['deepest']:>7}")
    failing = sum(entry["failing"] for entry in classes.values())
    close = sum(entry["close"] for entry in classes.values())
    lines.append(f"{'all':<{width}}  {failing:>5}  {close:>5}  {len(paths):>6}  "
                 f"{ranked[0][1]['worst']['slack']:>8.1f}  "
                 f"{sum(entry['tns'] for entry in classes.values()):>8.1f}")
    lines.append("")
    for name, entry in ranked:
        lines.append(f"{name}: {entry['worst']['start']} -> {entry['worst']['end']}")
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.paths_out, "w") as handle:
        for name, entry in ranked:
            handle.write(f"CLASS {name}\n{entry['worst']['text']}\n\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
