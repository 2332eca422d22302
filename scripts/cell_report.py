#!/usr/bin/env python3

import argparse
import collections
import gzip
import json
import re
import sys

UNITS = ["u_front", "u_direction", "u_merge", "u_output", "u_control", "u_shadow", "u_meta_pipe"]
PARTED = {"u_front"}
KINDS = ["flops", "clock gates", "logic", "buffers"]
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")


class ParseError(Exception):
    pass


def read_liberty(path):
    """{cell: (area, output pins)} of one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
    if not starts:
        raise ParseError(f"{path}: no cell found")
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        found = re.search(r"\barea\s*:\s*([-+0-9.eE]+)", body)
        if not found:
            raise ParseError(f"{path}: cell {name} has no area")
        pins = re.split(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body)
        outputs = set()
        for at in range(1, len(pins) - 1, 2):
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pins[at + 1])
            if not direction:
                raise ParseError(f"{path}: pin {pins[at]} of {name} has no direction")
            if direction.group(1) == "output":
                outputs.add(pins[at])
        cells[name] = (float(found.group(1)), outputs)
    return cells


def statements(text):
    """Split Verilog text into statements, keeping escaped names whole and dropping comments."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current, result, position = [], [], 0
    for match in re.finditer(r"\\\S+|;|[^\\;]+", text):
        if match.start() != position:
            raise ParseError(f"stray character at offset {position}")
        position = match.end()
        if match.group(0) == ";":
            result.append("".join(current).strip())
            current = []
        else:
            current.append(match.group(0))
    if position != len(text):
        raise ParseError(f"stray character at offset {position}")
    result.append("".join(current).strip())
    return result


def read_instances(path, top):
    with open(path) as handle:
        text = handle.read()
    instances, inside, seen_top = [], None, False
    for statement in statements(text):
        # endmodule has no semicolon, so it heads the statement after it
        while statement.startswith("endmodule"):
            statement, inside = statement[len("endmodule"):].strip(), None
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            name = re.match(r"module\s+(\\\S+|\w+)", statement)
            if not name:
                raise ParseError(f"unreadable module header: {statement[:80]}")
            inside = name.group(1).lstrip("\\")
            seen_top |= inside == top
            continue
        if inside is None:
            raise ParseError(f"statement outside a module: {statement[:80]}")
        if keyword in DECLARATIONS:
            continue
        if inside != top:
            raise ParseError(f"module {inside} besides the top: the netlist must be flat")
        cell = re.match(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not cell:
            raise ParseError(f"unreadable statement: {statement[:80]}")
        body, pins = cell.group(3), {}
        for pin in re.finditer(r"\.(\w+)\s*\(", body):
            depth, at = 1, pin.end()
            while depth and at < len(body):
                depth += {"(": 1, ")": -1}.get(body[at], 0)
                at += 1
            if depth:
                raise ParseError(f"unbalanced pin {pin.group(1)} of {cell.group(2)}")
            pins[pin.group(1)] = NET.findall(body[pin.end():at - 1])
        instances.append((cell.group(1), cell.group(2).lstrip("\\"), pins))
    if inside is not None:
        raise ParseError(f"module {inside} has no endmodule")
    if not seen_top:
        raise ParseError(f"module {top} not found")
    if not instances:
        raise ParseError(f"module {top} holds no cell")
    return instances


def kind_of(cell, macros):
    if cell in macros:
        return "macros"
    if PHYSICAL.match(cell):
        return "physical"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)", cell):
        return "flops"
    if re.match(r"^(BUF|HB)", cell):
        return "buffers"
    return "logic"


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or parts[0] not in UNITS:
        return "top"
    if parts[0] in PARTED:
        part = re.sub(r"\[\d+\]", "[*]", parts[1]) if len(parts) > 2 else "(own)"
        return f"{parts[0]}.{part}"
    return parts[0]


def units_of(instances, library):
    """The unit of each instance. Cells that the netlist leaves at the top, such as the
    inverters behind QN-only flops, go with the unit of the cell that drives them."""
    units = [unit_of(name) for _, name, _ in instances]
    driver = {}
    for index, (cell, _, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if pin in library[cell][1]:
                for net in nets:
                    driver[net.replace(" ", "")] = index

    def resolve(index, depth=0):
        if units[index] != "top" or depth > 32:
            return units[index]
        cell, _, pins = instances[index]
        for pin, nets in pins.items():
            if pin not in library[cell][1]:
                for net in nets:
                    source = driver.get(net.replace(" ", ""))
                    if source is not None and source != index:
                        unit = resolve(source, depth + 1)
                        if unit != "top":
                            return unit
        return "top"

    return [resolve(index) for index in range(len(instances))]


def tally(instances, library, macros):
    unknown = sorted({cell for cell, _, _ in instances if cell not in library})
    if unknown:
        raise ParseError(f"cells missing from the Liberty files: {', '.join(unknown[:10])}")
    table = collections.OrderedDict()
    for (cell, name, _), unit in zip(instances, units_of(instances, library)):
        kind, area = kind_of(cell, macros), library[cell][0]
        row = table.setdefault(unit, collections.Counter())
        row["cells" if kind not in ("macros", "physical") else kind] += 1
        row[f"{kind} area"] += area
        if kind not in ("macros", "physical"):
            row["area"] += area
            row[kind] += 1
            row["slvt"] += cell.endswith("_SL")
    return table


def order(table):
    names = [unit for unit in table if unit == "top"]
    for unit in UNITS:
        names += sorted(name for name in table if name == unit or name.startswith(unit + "."))
    return names


def render(table):
    lines = []
    header = f"{'unit':<28}{'cells':>8}{'area um2':>11}" + "".join(f"{kind:>13}" for kind in KINDS) + f"{'SLVT':>8}"
    lines.append(header)
    lines.append("-" * len(header))
    total = collections.Counter()
    for unit in order(table):
        row = table[unit]
        total.update(row)
        share = 100.0 * row["slvt"] / row["cells"] if row["cells"] else 0.0
        lines.append(f"{unit:<28}{row['cells']:>8}{row['area']:>11.1f}" + "".join(f"{row[kind]:>13}" for kind in KINDS) + f"{share:>7.1f}%")
    lines.append("-" * len(header))
    share = 100.0 * total["slvt"] / total["cells"]
    lines.append(f"{'total':<28}{total['cells']:>8}{total['area']:>11.1f}" + "".join(f"{total[kind]:>13}" for kind in KINDS) + f"{share:>7.1f}%")
    lines.append("")
    lines.append(f"{'kind':<16}{'cells':>8}{'area um2':>11}")
    for kind in KINDS + ["macros", "physical"]:
        if total[kind] or total[f"{kind} area"]:
            lines.append(f"{kind:<16}{total[kind]:>8}{total[kind + ' area']:>11.1f}")
    lines.append("")
    lines.append(f"standard cells {total['cells']}, area {total['area']:.1f} um2, SLVT {total['slvt']} ({share:.1f}%)")
    return "\n".join(lines), total


def main():
    parser = argparse.ArgumentParser(description="Cells and area of a flat netlist by unit and by kind.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, plain or gzip; repeat")
    parser.add_argument("--macro", action="append", default=["fakeram7_2048x39", "fakeram7_256x32"])
    parser.add_argument("--top", default="jialing_hdr")
    parser.add_argument("--json", help="also write the figures as JSON")
    args = parser.parse_args()
    try:
        library = {}
        for path in args.lib:
            library.update(read_liberty(path))
        instances = read_instances(args.netlist, args.top)
        table = tally(instances, library, set(args.macro))
    except (OSError, ParseError) as error:
        print(f"cell_report: {error}", file=sys.stderr)
        return 1
    text, total = render(table)
    print(text)
    if args.json:
        figures = {"units": {unit: dict(table[unit]) for unit in order(table)}, "total": dict(total)}
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
