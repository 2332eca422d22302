#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, read_netlist  # noqa: E402

SLVT_PERCENT = 28
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KIT_CELL = re.compile(r"_ASAP7_75t_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def def_cells(text, path):
    """[(master, start, end)] of the COMPONENTS section, each master's place in the text."""
    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS\b", text, re.M)
    if not header or not end or end.start() < header.end():
        raise CheckError(f"{path}: no COMPONENTS section")
    cells = []
    position = header.end()
    for match in re.finditer(r"[^;]*;", text[header.end():end.start()]):
        statement = match.group(0)
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not found:
            offset = header.end() + match.start() + len(statement) - len(statement.lstrip())
            line = text.count("\n", 0, offset) + 1
            raise CheckError(f"{path}:{line}: cannot read component '{statement.strip()[:60]}'")
        start = header.end() + match.start() + found.start(2)
        cells.append((found.group(2), start, start + len(found.group(2))))
        position = header.end() + match.end()
    if text[position:end.start()].strip():
        raise CheckError(f"{path}: text after the last component")
    if len(cells) != int(header.group(1)):
        raise CheckError(f"{path}: {len(cells)} components, {header.group(1)} announced")
    return cells


def netlist_cells(path):
    netlist = read_netlist(path)
    text = Path(path).read_text()
    cells = []
    for name, (master, _) in netlist.instances.items():
        start = netlist.spans[name][0]
        if not text.startswith(master, start):
            raise CheckError(f"{path}: instance {name} not found in the text")
        cells.append((master, start, start + len(master)))
    return cells


def read_cells(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no such file")
    text = path.read_text()
    return text, def_cells(text, path) if re.search(r"^DESIGN\s", text, re.M) else netlist_cells(path)


def count(cells):
    flavours = {flavour: 0 for flavour in NAMES}
    physical, macros = 0, {}
    for master, _, _ in cells:
        found = FLAVOUR.search(master)
        if PHYSICAL.match(master):
            physical += 1
        elif found:
            flavours[found.group(1)] += 1
        elif KIT_CELL.search(master):
            raise CheckError(f"{master}: unknown threshold voltage")
        else:
            macros[master] = macros.get(master, 0) + 1
    return flavours, physical, macros


def raise_share(text, cells):
    """The text with enough LVT cells made SLVT to put the share one cell over the limit."""
    flavours, _, _ = count(cells)
    total = sum(flavours.values())
    needed = SLVT_PERCENT * total // 100 + 1 - flavours["SL"]
    changes = [(start, end) for master, start, end in cells
               if master.endswith("_ASAP7_75t_L") and not PHYSICAL.match(master)][:max(needed, 0)]
    if len(changes) < needed:
        raise CheckError("too few LVT cells to raise the share")
    pieces, position = [], 0
    for _, end in changes:
        pieces += [text[position:end - 1], "SL"]
        position = end
    return "".join(pieces) + text[position:], needed


def main():
    parser = argparse.ArgumentParser(description="Share of cells by threshold voltage in a netlist or DEF.")
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--fault", metavar="COPY", help="write a copy one cell over the limit and check that")
    args = parser.parse_args()

    try:
        text, cells = read_cells(args.design)
        design = args.design
        if args.fault:
            text, changed = raise_share(text, cells)
            Path(args.fault).parent.mkdir(parents=True, exist_ok=True)
            Path(args.fault).write_text(text)
            print(f"vt share: scratch copy with {changed} LVT cells made SLVT")
            design = args.fault
            text, cells = read_cells(design)
        flavours, physical, macros = count(cells)
    except CheckError as error:
        print(f"vt share: FAIL, {error}")
        return 2

    total = sum(flavours.values())
    if total == 0:
        print(f"vt share: FAIL, no standard cells in {design}")
        return 2
    print(f"vt share: {design}")
    print(f"{'flavour':<8}{'cells':>8}{'share':>9}")
    for flavour, name in NAMES.items():
        print(f"{name:<8}{flavours[flavour]:>8}{100 * flavours[flavour] / total:>8.2f}%")
    print(f"{'total':<8}{total:>8}")
    print(f"not counted: {physical} tap, filler and decap cells, "
          + (", ".join(f"{number} {name}" for name, number in sorted(macros.items())) or "no macros"))
    allowed = SLVT_PERCENT * total // 100
    verdict = "PASS" if flavours["SL"] <= allowed else "FAIL"
    print(f"vt share: {verdict}, {flavours['SL']} SLVT cells of {total}, at most {allowed} ({SLVT_PERCENT}%) allowed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
