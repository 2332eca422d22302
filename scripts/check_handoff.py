#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Report  # noqa: E402

CLOCKS = ("clk", "ctrl_clk")
# LEF and DEF coordinates are held to the 1 nm database grid.
GRID = 0.001


class Abstract:
    def __init__(self, path):
        self.name = None
        self.size = None
        self.pins = {}
        self.supplies = {}
        self.shapes = {}
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                self.name = words[1]
            elif words[0] == "SIZE" and pin is None:
                self.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                self.shapes[pin["name"]] = []
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                self.shapes[pin["name"]].append([float(value) for value in words[1:5]])
            elif pin is not None and words[0] == "END" and words[1:] == [pin["name"]]:
                group = self.supplies if pin["use"] in ("POWER", "GROUND") else self.pins
                group[pin["name"]] = pin["use"] if group is self.supplies else pin["direction"]
                pin = None
        if self.name is None or self.size is None:
            raise ValueError(f"{path}: no MACRO with a SIZE")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def read_netlist(path, module):
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);")
    with open(path) as text:
        for line in text:
            if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if line.strip().startswith("endmodule"):
                break
            match = declaration.match(line)
            if match:
                direction, msb, lsb, names = match.groups()
                for name in names.split(","):
                    for bit in expand(name.strip(), msb, lsb):
                        ports[bit] = direction
    if not inside:
        raise ValueError(f"{path}: no module {module}")
    return ports


def read_liberty(path, cell):
    pins = {}
    clocks = set()
    inside = False
    depth = 0
    current = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not inside:
                if re.match(rf'^cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', stripped):
                    inside = True
                    depth = 1
                continue
            match = re.match(r'^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
            if match:
                current = match.group(1)
                pins[current] = None
            elif current is not None and pins[current] is None:
                direction = re.match(r"^direction\s*:\s*(\w+)", stripped)
                if direction:
                    pins[current] = direction.group(1)
            if current is not None and re.match(r"^clock\s*:\s*true", stripped):
                clocks.add(current)
            depth += stripped.count("{") - stripped.count("}")
            if depth <= 0:
                break
    if not inside:
        raise ValueError(f"{path}: no cell {cell}")
    return pins, clocks


def read_die(path):
    units = None
    with open(path) as text:
        for line in text:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA\s+(.*);", line)
            if match:
                points = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
                if units is None or len(points) != 4:
                    raise ValueError(f"{path}: DIEAREA is not a rectangle after UNITS")
                return [value / units for value in points]
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no DIEAREA ahead of the components")


def difference(expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    parts = []
    if missing:
        parts.append(f"{len(missing)} missing, first {missing[0]}")
    if extra:
        parts.append(f"{len(extra)} extra, first {extra[0]}")
    if turned:
        name = turned[0]
        parts.append(f"{len(turned)} of other direction, first {name} {expected[name]} against {found[name]}")
    return ", ".join(parts)


def on_edge(rect, width, height):
    x1, y1, x2, y2 = rect
    return (abs(x1) < GRID or abs(y1) < GRID
            or abs(x2 - width) < GRID or abs(y2 - height) < GRID)


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views of a block to one another and to its die.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        abstract = Abstract(args.lef)
        report.check("LEF has signal pins", len(abstract.pins) > 0, f"{len(abstract.pins)} pins")
        report.check("LEF has power and ground pins",
                     {"POWER", "GROUND"} <= set(abstract.supplies.values()),
                     " ".join(sorted(abstract.supplies)) or "none")

        x1, y1, x2, y2 = read_die(args.def_file)
        width, height = abstract.size
        same = abs(width - (x2 - x1)) < GRID and abs(height - (y2 - y1)) < GRID
        report.check("LEF size equals the die", same,
                     f"{width:.3f} x {height:.3f} um against {x2 - x1:.3f} x {y2 - y1:.3f} um")

        stray = sorted(name for name in abstract.pins
                       if not any(on_edge(rect, width, height) for rect in abstract.shapes[name]))
        report.check("LEF signal pins on the die edge", not stray,
                     f"{len(stray)} inside, first {stray[0]}" if stray else "")

        ports = read_netlist(args.netlist, abstract.name)
        mismatch = difference(abstract.pins, ports)
        report.check("netlist ports equal the LEF pins", not mismatch, mismatch or f"{len(ports)} ports")

        for path in args.lib:
            pins, clocks = read_liberty(path, abstract.name)
            name = Path(path).name
            mismatch = difference(abstract.pins, pins)
            report.check(f"{name} pins equal the LEF pins", not mismatch, mismatch or f"{len(pins)} pins")
            absent = [clock for clock in CLOCKS if clock not in clocks]
            report.check(f"{name} has the clock pins", not absent,
                         f"without {' '.join(absent)}" if absent else " ".join(CLOCKS))
    except (OSError, ValueError, IndexError, KeyError) as error:
        report.check("inputs readable", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
