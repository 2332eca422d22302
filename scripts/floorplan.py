#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_lef_sizes(paths):
    """Width, height and class of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, kind, size = words[1], None, None
            elif name and words[0] == "CLASS":
                kind = words[1]
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if size:
                    sizes[name] = (*size, kind)
                name = None
    return sizes


def read_netlist(path):
    """Instances of each module, as a Counter of master names."""
    modules = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            current = modules.setdefault(words[1].split("(")[0], Counter())
            continue
        if words[0] == "endmodule":
            current = None
            continue
        if current is None or words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(line)
        if match:
            current[match.group(1)] += 1
    return modules


def flatten(modules, top):
    """Leaf masters of the top module, through kept hierarchy."""
    leaves = Counter()
    for master, count in modules[top].items():
        if master in modules:
            for leaf, inner in flatten(modules, master).items():
                leaves[leaf] += inner * count
        else:
            leaves[master] += count
    return leaves


def scan_twin(master):
    """The scan flop that replaces a plain flop of the netlist."""
    match = re.match(r"DFFHQNx(\d)(_ASAP7_75t_\w+)$", master)
    return f"SDFHx{match.group(1)}{match.group(2)}" if match else master


def main():
    parser = argparse.ArgumentParser(description="Core and die outline from the synthesized netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="jialing_hdr")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=5.0, help="core width over height")
    parser.add_argument("--site", type=float, nargs=2, default=(0.054, 0.270), metavar=("W", "H"))
    parser.add_argument("--margin", type=float, default=2.16, help="die edge to core edge, um")
    parser.add_argument("--out", required=True, help="make include with DIE_AREA and CORE_AREA")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"floorplan.py: no module {args.top} in {args.netlist}")
    leaves = flatten(modules, args.top)

    missing = sorted(m for m in leaves if m not in sizes)
    if missing:
        sys.exit(f"floorplan.py: no LEF size for {', '.join(missing[:8])}")

    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    flops = 0
    macros = Counter()
    for master, count in leaves.items():
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macro_area += width * height * count
            macros[master] += count
            continue
        twin = scan_twin(master)
        if twin != master:
            flops += count
            twin_width, twin_height, _ = sizes[twin]
            scan_area += (twin_width * twin_height - width * height) * count
        cell_area += width * height * count

    site_width, row_height = args.site
    used = cell_area + scan_area + macro_area
    core_area = used / args.utilization
    height = math.sqrt(core_area / args.aspect)
    rows = math.ceil(height / row_height)
    sites = math.ceil(args.aspect * rows * row_height / site_width - 1e-9)
    core_width = sites * site_width
    core_height = rows * row_height
    margin_x = round(args.margin / site_width) * site_width
    margin_y = round(args.margin / row_height) * row_height

    print(f"standard cells      {sum(c for m, c in leaves.items() if sizes[m][2] != 'BLOCK'):8d}")
    print(f"  of them flops     {flops:8d}  (DFFHQN to SDFH adds {scan_area:.1f} um2)")
    print(f"cell area           {cell_area:10.1f} um2")
    print(f"cell area, scan     {cell_area + scan_area:10.1f} um2")
    for master, count in sorted(macros.items()):
        width, height_m, _ = sizes[master]
        print(f"macros {master:20s} {count:2d} x {width:.3f} x {height_m:.3f}")
    print(f"macro area          {macro_area:10.1f} um2")
    print(f"core area           {used:.1f} / {args.utilization} = {core_area:.1f} um2")
    print(f"height              sqrt({core_area:.1f} / {args.aspect}) = {height:.2f} um"
          f" -> {rows} rows of {row_height} = {core_height:.3f} um")
    print(f"width               {args.aspect} x {core_height:.3f} -> {sites} sites of {site_width}"
          f" = {core_width:.3f} um")
    print(f"utilization         {used / (core_width * core_height):.4f}")
    print(f"die                 {core_width + 2 * margin_x:.3f} x {core_height + 2 * margin_y:.3f} um")

    die = (0.0, 0.0, core_width + 2 * margin_x, core_height + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    Path(args.out).write_text(
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n"
    )


if __name__ == "__main__":
    main()
