#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import PIN_EDGES, PIN_LAYERS, Report  # noqa: E402

CLOCKS = ("clk", "ctrl_clk")
CORNERS = ("slow", "typ", "fast")

# LEF and DEF coordinates are held to the 1 nm database grid.
NM = 1000

# The parent's router must stay off the block's signal metal and the M8
# straps everywhere, and off M9 except on the supply pins, where it connects.
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8")
SUPPLY_LAYER = "M9"

# Clock of each port's budget in the functional constraints, by name or prefix.
PORT_CLOCKS = (("pix_", "clk"), ("meta_", "clk"), ("scan_", "clk"), ("rst_n", "clk"),
               ("axi_", "ctrl_clk"), ("irq", "ctrl_clk"), ("ctrl_rst_n", "ctrl_clk"))
# Arcs of an input whose constraints differ from a budget's setup and hold:
# scan_in keeps only the hold check of shift mode, each reset only its
# one-period bound, and scan_en is held by case analysis.
INPUT_ARCS = {"scan_in": {"hold_rising"}, "rst_n": {"setup_rising"},
              "ctrl_rst_n": {"setup_rising"}, "scan_en": set()}
BUDGET_ARCS = {"input": {"setup_rising", "hold_rising"}, "output": {"rising_edge"}}
SAMPLE_OUTPUT = "pix_out_valid"


def nm(value):
    return int(round(float(value) * NM))


# GEOMETRY
# Rectangles are (x1, y1, x2, y2) in integer nanometres.
def union_area(rects):
    rects = [r for r in rects if r[2] > r[0] and r[3] > r[1]]
    if not rects:
        return 0
    xs = sorted({v for r in rects for v in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rects, box):
    return [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]


def text_rect(rect):
    return " ".join(f"{value / NM:.3f}" for value in rect)


# LEF
class Abstract:
    def __init__(self, path):
        self.name = None
        self.size = None
        self.pins = {}
        self.supplies = {}
        self.shapes = {}
        self.obstructions = {}
        pin = None
        obstruction = False
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                self.name = words[1]
            elif words[0] == "SIZE" and pin is None:
                self.size = (nm(words[1]), nm(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                self.shapes[pin["name"]] = []
            elif words[0] == "OBS":
                obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "RECT":
                rect = tuple(nm(value) for value in words[1:5])
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if pin is not None:
                    self.shapes[pin["name"]].append((layer, rect))
                elif obstruction:
                    self.obstructions.setdefault(layer, []).append(rect)
            elif pin is not None and words[0] == "END" and words[1:] == [pin["name"]]:
                if pin["use"] in ("POWER", "GROUND"):
                    self.supplies[pin["name"]] = pin["use"]
                else:
                    self.pins[pin["name"]] = pin["direction"]
                pin = None
            elif obstruction and words == ["END"]:
                obstruction = False
        if self.name is None or self.size is None:
            raise ValueError(f"{path}: no MACRO with a SIZE")


# DEF
# Where a pin's shape lands, by orientation, from its place.
TURN = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
}


class Floor:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.pins = {}
        self.special = set()
        statement = []
        inside = False
        with open(path) as text:
            for line in text:
                if self.units is None:
                    match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                    if match:
                        self.units = int(match.group(1))
                if self.die is None:
                    match = re.match(r"^DIEAREA\s+(.*);", line)
                    if match:
                        points = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
                        if len(points) != 4:
                            raise ValueError(f"{path}: DIEAREA is not a rectangle")
                        self.die = points
                if line.startswith("PINS"):
                    inside = True
                    continue
                if not inside:
                    continue
                if line.startswith("END PINS"):
                    break
                statement.append(line)
                if line.rstrip().endswith(";"):
                    self.add_pin(" ".join(statement))
                    statement = []
        if self.units is None or self.die is None:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        if not inside:
            raise ValueError(f"{path}: no PINS section")
        scale = NM / self.units
        self.die = tuple(int(round(value * scale)) for value in self.die)
        for name, shapes in self.pins.items():
            self.pins[name] = [(layer, tuple(int(round(v * scale)) for v in rect)) for layer, rect in shapes]

    def add_pin(self, statement):
        name = statement.split()[1]
        if "+ SPECIAL" in statement:
            self.special.add(name)
        shapes = []
        for port in statement.split("+ PORT")[1:] or [statement]:
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed:
                continue
            x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            if orientation not in TURN:
                raise ValueError(f"pin {name}: orientation {orientation} is not read")
            for layer, *corners in layers:
                x1, y1 = TURN[orientation](int(corners[0]), int(corners[1]))
                x2, y2 = TURN[orientation](int(corners[2]), int(corners[3]))
                shapes.append((layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))))
        self.pins[name] = shapes


# NETLIST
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


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def first(self, kind, name=None):
        for group in self.groups:
            if group.kind == kind and (name is None or group.args[:1] == [name]):
                return group
        return None


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+')


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]
    root = Group("file", [])
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            at += 1
            continue
        if token == ";":
            at += 1
            continue
        name = token
        if at + 1 >= len(tokens):
            break
        if tokens[at + 1] == ":":
            value = []
            at += 2
            while tokens[at] != ";" and tokens[at] != "}" and not (len(value) and tokens[at + 1:at + 2] == [":"]):
                value.append(tokens[at])
                at += 1
            stack[-1].attributes[name] = " ".join(value)
            continue
        if tokens[at + 1] != "(":
            raise ValueError(f"{path}: cannot read the statement at '{name}'")
        close = tokens.index(")", at + 2)
        args = [token for token in tokens[at + 2:close] if token != ","]
        at = close + 1
        if at < len(tokens) and tokens[at] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            at += 1
        else:
            stack[-1].attributes.setdefault(name, args)
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    library = root.first("library")
    if library is None:
        raise ValueError(f"{path}: no library group")
    return library


class Model:
    def __init__(self, path, cell_name):
        self.library = parse_liberty(path)
        self.cell = self.library.first("cell", cell_name)
        if self.cell is None:
            raise ValueError(f"{path}: no cell {cell_name}")
        self.templates = {group.args[0]: group for group in self.library.groups if group.kind == "lu_table_template"}
        self.pins = {}
        self.clocks = set()
        self.arcs = {}
        for holder in [self.cell] + [group for group in self.cell.groups if group.kind == "bus"]:
            for pin in (group for group in holder.groups if group.kind == "pin"):
                name = pin.args[0]
                self.pins[name] = pin.attributes.get("direction", holder.attributes.get("direction"))
                if pin.attributes.get("clock") == "true":
                    self.clocks.add(name)
                self.arcs[name] = [group for group in pin.groups if group.kind == "timing"]
        self.voltage = float(self.library.attributes.get("nom_voltage", "nan"))

    def first_point(self, timing, table_kind):
        table = timing.first(table_kind)
        if table is None:
            return None
        values = table.attributes.get("values")
        if not values:
            return None
        template = self.templates.get(table.args[0]) if table.args else None
        indices = []
        for key in ("index_1", "index_2"):
            index = table.attributes.get(key) or (template.attributes.get(key) if template else None)
            indices.append(float(index[0].split(",")[0]) if index else None)
        return tuple(indices), float(values[0].split(",")[0])


def port_clock(name):
    base = name.split("[")[0]
    for prefix, clock in PORT_CLOCKS:
        if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
            return clock
    return None


def expected_arcs(name, direction):
    base = name.split("[")[0]
    if direction == "input" and base in INPUT_ARCS:
        return INPUT_ARCS[base]
    return BUDGET_ARCS.get(direction, set())


def check_arcs(report, label, model, ports, exempt):
    missing = []
    wrong = []
    checked = 0
    for name, direction in sorted(ports.items()):
        if name in CLOCKS or name in exempt:
            continue
        checked += 1
        clock = port_clock(name)
        want = expected_arcs(name, direction)
        found = {(timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
                 for timing in model.arcs.get(name, [])}
        for kind in sorted(want):
            if (clock, kind) not in found:
                missing.append(f"{name} {kind}")
        for related, kind in sorted(found, key=str):
            if kind in ("setup_rising", "hold_rising", "rising_edge") and related != clock:
                wrong.append(f"{name} {kind} on {related}")
    detail = []
    if missing:
        detail.append(f"{len(missing)} missing, first {missing[0]}")
    if wrong:
        detail.append(f"{len(wrong)} on another clock, first {wrong[0]}")
    report.check(f"{label} carries every port's arcs to its clock", not detail,
                 ", ".join(detail) or f"{checked} ports")


def check_corners(report, models):
    absent = [corner for corner in CORNERS if corner not in models]
    if absent:
        report.check("clock-to-output falls from slow to typical to fast", False,
                     f"no model of {' '.join(absent)}")
        return
    slow, typical, fast = (models[corner] for corner in CORNERS)
    compared = 0
    wrong = []
    sample = None
    for name, timings in sorted(slow.arcs.items()):
        for timing in timings:
            if timing.attributes.get("timing_type") != "rising_edge":
                continue
            key = (timing.attributes.get("related_pin"), "sdf_cond" in timing.attributes)
            points = []
            for model in (slow, typical, fast):
                match = [t for t in model.arcs.get(name, [])
                         if (t.attributes.get("related_pin"), "sdf_cond" in t.attributes) == key
                         and t.attributes.get("timing_type") == "rising_edge"]
                points.append(model.first_point(match[0], "cell_rise") if match else None)
            if None in points or len({point[0] for point in points}) != 1:
                wrong.append(f"{name} not comparable")
                continue
            delays = [point[1] for point in points]
            compared += 1
            if not delays[0] > delays[1] > delays[2]:
                wrong.append(f"{name} {delays[0]:g} {delays[1]:g} {delays[2]:g}")
            if name == SAMPLE_OUTPUT and not key[1]:
                sample = delays
    voltages = [model.voltage for model in (slow, typical, fast)]
    if not voltages[0] < voltages[1] < voltages[2]:
        wrong.append(f"nominal voltages {voltages[0]:g} {voltages[1]:g} {voltages[2]:g}")
    if sample is None:
        wrong.append(f"no late clock-to-output arc of {SAMPLE_OUTPUT}")
    if wrong:
        detail = f"{len(wrong)} wrong, first {wrong[0]}"
    else:
        detail = (f"{compared} arcs; {SAMPLE_OUTPUT} rise {sample[0]:g} / {sample[1]:g} / {sample[2]:g} ps "
                  f"at {voltages[0]:g} / {voltages[1]:g} / {voltages[2]:g} V")
    report.check("clock-to-output falls from slow to typical to fast", not wrong, detail)


# COMPARISONS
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


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    sides = []
    if x1 == 0:
        sides.append("west")
    if x2 == width:
        sides.append("east")
    if y1 == 0:
        sides.append("south")
    if y2 == height:
        sides.append("north")
    return sides


def check_pins(report, abstract, floor, width, height):
    stray = sorted(name for name in abstract.pins
                   if not any(edge_of(rect, width, height) for _, rect in abstract.shapes[name]))
    report.check("LEF signal pins on the die edge", not stray,
                 f"{len(stray)} inside, first {stray[0]}" if stray else "")

    wrong = []
    for name in sorted(abstract.pins):
        base = name.split("[")[0]
        edges = [edge for edge, prefixes in PIN_EDGES.items()
                 if any(base == p or (p.endswith("_") and base.startswith(p)) for p in prefixes)]
        for layer, rect in abstract.shapes[name]:
            sides = edge_of(rect, width, height)
            if not edges or not any(side in edges for side in sides):
                wrong.append(f"{name} on {'/'.join(sides) or 'no edge'}")
            elif layer != PIN_LAYERS[edges[0]]:
                wrong.append(f"{name} on {layer}")
    report.check("LEF signal pins on the edge and layer of the pin order", not wrong,
                 f"{len(wrong)} wrong, first {wrong[0]}" if wrong else "")

    moved = []
    for name in sorted(set(abstract.pins) | {p for p in floor.pins if p not in floor.special}):
        lef = sorted(abstract.shapes.get(name, []))
        placed = sorted(floor.pins.get(name, []))
        if lef != placed:
            shown = lambda shapes: "; ".join(f"{layer} {text_rect(rect)}" for layer, rect in shapes) or "none"
            moved.append((name, f"LEF {shown(lef)} against DEF {shown(placed)}"))
    detail = f"{len(abstract.pins)} pins"
    if moved:
        names = ", ".join(name for name, _ in moved[:4])
        detail = f"{len(moved)} differ ({names}), first {moved[0][0]} {moved[0][1]}"
    report.check("LEF signal pins equal the DEF's in place, layer and size", not moved, detail)


def check_supplies(report, abstract, floor):
    report.check("LEF has power and ground pins",
                 {"POWER", "GROUND"} <= set(abstract.supplies.values()),
                 " ".join(sorted(abstract.supplies)) or "none")
    wrong = []
    for name in sorted(set(abstract.supplies) | floor.special):
        lef = sorted(abstract.shapes.get(name, []))
        placed = sorted(floor.pins.get(name, []))
        layers = {layer for layer, _ in lef}
        if layers != {SUPPLY_LAYER}:
            wrong.append(f"{name} on {' '.join(sorted(layers)) or 'no layer'}")
        elif lef != placed:
            wrong.append(f"{name} differs from the DEF's")
    report.check(f"supply pins on {SUPPLY_LAYER} equal the DEF's", not wrong,
                 ", ".join(wrong) or " ".join(f"{name} {len(abstract.shapes[name])}"
                                              for name in sorted(abstract.supplies)))


def check_obstructions(report, abstract, die):
    area = (die[2] - die[0]) * (die[3] - die[1])
    short = [layer for layer in BLOCKED_LAYERS
             if union_area(clip(abstract.obstructions.get(layer, []), die)) != area]
    report.check(f"obstructions cover the die on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}", not short,
                 f"not on {' '.join(short)}" if short else "")

    blocked = clip(abstract.obstructions.get(SUPPLY_LAYER, []), die)
    pins = [rect for name in abstract.supplies for layer, rect in abstract.shapes[name] if layer == SUPPLY_LAYER]
    blocked_area = union_area(blocked)
    pin_area = union_area(pins)
    both = blocked_area + pin_area - union_area(blocked + pins)
    open_area = area - union_area(blocked + pins)
    problems = []
    if both:
        problems.append(f"{both / NM ** 2:.3f} um2 over the supply pins")
    if open_area:
        problems.append(f"{open_area / NM ** 2:.3f} um2 of the die open")
    report.check(f"obstructions on {SUPPLY_LAYER} cover the die outside the supply pins only", not problems,
                 ", ".join(problems) or f"{len(blocked)} rectangles around {len(pins)} pins")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def check_signoff_inputs(report, args):
    """Each view equals the input of the same name that the sign-off read. A constraints view
    given as VIEW=PART,PART equals those inputs one after the other, each of which the
    sign-off read as it stands in the project."""
    inputs = json.loads(Path(args.signoff_report).read_text())["inputs"]
    wanted = [(args.gds, lambda key: key.endswith(".gds")), (args.def_file, lambda key: key.endswith(".def"))]
    joined = []
    for sdc in args.sdc:
        if "=" in sdc:
            view, parts = sdc.split("=", 1)
            joined.append((view, parts.split(",")))
        else:
            wanted.append((sdc, lambda key, name=Path(sdc).name: Path(key).name == name))
    wrong = []
    for path, match in wanted:
        keys = [key for key in inputs if match(key)]
        if len(keys) != 1:
            wrong.append(f"{Path(path).name} matches {len(keys)} inputs")
        elif sha256(path) != inputs[keys[0]]:
            wrong.append(f"{Path(path).name} differs from {keys[0]}")
    for view, parts in joined:
        for part in parts:
            if part not in inputs:
                wrong.append(f"{part} is no input of the sign-off run")
            elif sha256(part) != inputs[part]:
                wrong.append(f"{part} differs from the sign-off's input")
        if Path(view).read_bytes() != b"".join(Path(part).read_bytes() for part in parts):
            wrong.append(f"{Path(view).name} is not {' then '.join(parts)}")
    report.check("GDS, DEF and constraints are the files that the sign-off run read", not wrong,
                 ", ".join(wrong) or f"{len(wanted) + len(joined)} files")


def read_exempt(path, root=None):
    """The unread inputs and constant outputs that the configuration allows, in it and in the
    files that it includes (named from the project's root, the folder above signoff/)."""
    path = Path(path)
    root = root or path.resolve().parent.parent
    config = tomllib.loads(path.read_text())
    exempt = set()
    for entry in config.get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            exempt.update(entry.get("names", []))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        exempt |= read_exempt(root / name, root)
    return exempt


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views of a block to one another, to its die "
                                                 "and to the files that its sign-off run read.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--sdc", action="append", required=True,
                        help="a constraints view, or VIEW=PART,PART for one joined from the sign-off's inputs")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration, for its unread inputs "
                                                        "and constant outputs")
    args = parser.parse_args()

    report = Report()
    try:
        abstract = Abstract(args.lef)
        floor = Floor(args.def_file)
        report.check("LEF has signal pins", len(abstract.pins) > 0, f"{len(abstract.pins)} pins")

        x1, y1, x2, y2 = floor.die
        width, height = abstract.size
        report.check("LEF size equals the die", (x1, y1) == (0, 0) and (width, height) == (x2 - x1, y2 - y1),
                     f"{width / NM:.3f} x {height / NM:.3f} um against {(x2 - x1) / NM:.3f} x "
                     f"{(y2 - y1) / NM:.3f} um")
        check_pins(report, abstract, floor, x2 - x1, y2 - y1)
        check_supplies(report, abstract, floor)
        check_obstructions(report, abstract, floor.die)

        ports = read_netlist(args.netlist, abstract.name)
        mismatch = difference(abstract.pins, ports)
        report.check("netlist ports equal the LEF pins", not mismatch, mismatch or f"{len(ports)} ports")

        exempt = read_exempt(args.config)
        models = {}
        for path in args.lib:
            model = Model(path, abstract.name)
            name = Path(path).name
            corner = re.search(r"_(slow|typ|fast)\.lib$", name)
            if corner:
                models[corner.group(1)] = model
            mismatch = difference(abstract.pins, model.pins)
            report.check(f"{name} pins equal the LEF pins", not mismatch, mismatch or f"{len(model.pins)} pins")
            absent = [clock for clock in CLOCKS if clock not in model.clocks]
            report.check(f"{name} has the clock pins", not absent,
                         f"without {' '.join(absent)}" if absent else " ".join(CLOCKS))
            check_arcs(report, name, model, abstract.pins, exempt)
        check_corners(report, models)

        check_signoff_inputs(report, args)
    except (OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        report.check("inputs readable", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
