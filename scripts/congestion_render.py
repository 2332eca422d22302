#!/usr/bin/env python3
import argparse
import collections
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

LINE_BUFFER = "fakeram7_2048x39"
RESPONSE_BANK = "fakeram7_256x32"
CENTRE = (200.0, 490.0)


class ReportError(Exception):
    pass


def numbers(fields, path, line_number):
    try:
        return [float(field) for field in fields]
    except ValueError:
        raise ReportError(f"{path}:{line_number}: not a number in {' '.join(fields)[:80]}")


# INPUTS
def read_grid(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    grid = {"layers": {}, "direction": {}}
    with path.open() as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key in ("die", "core"):
                grid[key] = numbers(fields[1:5], path, line_number)
            elif key == "columns":
                grid["x"] = np.array(numbers(fields[2:], path, line_number))
                if len(grid["x"]) != int(fields[1]):
                    raise ReportError(f"{path}:{line_number}: column count")
            elif key == "rows":
                grid["y"] = np.array(numbers(fields[2:], path, line_number))
                if len(grid["y"]) != int(fields[1]):
                    raise ReportError(f"{path}:{line_number}: row count")
            elif key == "layer":
                shape = (len(grid["y"]), len(grid["x"]))
                grid["layers"][fields[1]] = {"capacity": np.full(shape, -1), "usage": np.full(shape, -1)}
                grid["direction"][fields[1]] = fields[2]
            elif key in ("capacity", "usage"):
                values = numbers(fields[3:], path, line_number)
                if fields[1] not in grid["layers"] or len(values) != len(grid["x"]):
                    raise ReportError(f"{path}:{line_number}: row does not fit the grid")
                grid["layers"][fields[1]][key][int(fields[2])] = values
            else:
                raise ReportError(f"{path}:{line_number}: unknown line {key}")
    for name in ("die", "x", "y"):
        if name not in grid:
            raise ReportError(f"{path}: no {name} line")
    if not grid["layers"]:
        raise ReportError(f"{path}: no layer")
    for name, layer in grid["layers"].items():
        if (layer["capacity"] < 0).any() or (layer["usage"] < 0).any():
            raise ReportError(f"{path}: layer {name} has rows missing")
    return grid


def read_floorplan(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    plan = {"macro": [], "fence": [], "port": []}
    with path.open() as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "macro" and len(fields) == 7:
                plan["macro"].append((fields[1], fields[2], numbers(fields[3:7], path, line_number)))
            elif fields[0] in ("fence", "port") and len(fields) == 6:
                plan[fields[0]].append((fields[1], numbers(fields[2:6], path, line_number)))
            else:
                raise ReportError(f"{path}:{line_number}: unknown line")
    if not plan["macro"]:
        raise ReportError(f"{path}: no macro")
    return plan


def read_nets(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    crossings = []
    pattern = re.compile(r"^net (\S+) (\d+) (\d+) (\{.*\}|\S+) (\S+) (\S+)$")
    with path.open() as stream:
        for line_number, line in enumerate(stream, 1):
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise ReportError(f"{path}:{line_number}: unparsed line")
            layer, x, y, net, net_class, driver = match.groups()
            crossings.append((layer, int(x), int(y), net.strip("{}"), net_class, driver))
    return crossings


def route_report_total(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    total = 0
    entries = 0
    with path.open() as stream:
        for line in stream:
            if "comment:" in line:
                match = re.search(r"congestion:(\d+)", line)
                if not match:
                    raise ReportError(f"{path}: unparsed comment {line.strip()[:80]}")
                total += int(match.group(1))
                entries += 1
    return total, entries


def log_totals(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    text = path.read_text()
    done = re.findall(r"congestion report: (\d+) tracks over", text)
    if not done:
        raise ReportError(f"{path}: the report script did not finish")
    routed = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", text)
    adjustments = re.findall(r"Adjustments of layers: (.*)", text)
    return int(done[-1]), routed, adjustments


# REGIONS
# Each gcell takes the first region whose box holds its centre. Edge bands
# reach EDGE um from the macro or fence side that they name.
def region_boxes(plan, die, edge):
    boxes = []
    line_buffers = [box for _, master, box in plan["macro"] if master == LINE_BUFFER]
    banks = [box for _, master, box in plan["macro"] if master == RESPONSE_BANK]
    if line_buffers:
        row_bottoms = sorted({round(box[1], 1) for box in line_buffers})
        rows = [[box for box in line_buffers if round(box[1], 1) == bottom] for bottom in row_bottoms]
        left = min(box[0] for box in line_buffers)
        right = max(box[2] for box in line_buffers)
        if len(rows) >= 2:
            boxes.append(("SRAM pin channel", [left, max(b[3] for b in rows[0]),
                                               right, min(b[1] for b in rows[1])]))
        top = max(b[3] for b in rows[-1])
        boxes.append(("line-buffer top-row pin edge", [left, top, right, top + edge]))
    fences = [box for name, box in plan["fence"] if name == "control"]
    for box in fences:
        boxes.append(("register-file fence, inside", box))
        boxes.append(("register-file fence, exits", [box[0] - edge, box[1] - edge, box[2] + edge, box[3]]))
    if banks:
        bottom = min(box[1] for box in banks)
        for group in (
            [b for b in banks if b[2] <= (die[0] + die[2]) / 2],
            [b for b in banks if b[0] >= (die[0] + die[2]) / 2],
        ):
            if group:
                boxes.append(("response-bank pin edge", [min(b[0] for b in group), bottom - edge,
                                                         max(b[2] for b in group), bottom]))
    for _, _, box in plan["macro"]:
        boxes.append(("over the macros", box))
    boxes.append(("port edges", [die[0], die[1], die[0] + edge, die[3]]))
    boxes.append(("port edges", [die[2] - edge, die[1], die[2], die[3]]))
    boxes.append(("port edges", [die[0], die[3] - edge, die[2], die[3]]))
    boxes.append(("dense centre (x 200 to 490 um)", [CENTRE[0], die[1], CENTRE[1], die[3]]))
    boxes.append(("rest of the band", list(die)))
    return boxes


def region_of(x, y, boxes):
    for name, box in boxes:
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return name
    return "rest of the band"


# PICTURE
def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour_ramp(ratio):
    stops = np.array([0.0, 0.5, 0.8, 1.0])
    colours = np.array([[20, 20, 60], [30, 110, 90], [220, 200, 40], [255, 140, 0]], float)
    clipped = np.clip(ratio, 0.0, 1.0)
    return np.stack([np.interp(clipped, stops, colours[:, channel]) for channel in range(3)], axis=-1)


def draw_box(image, box, to_pixel, colour):
    height, width, _ = image.shape
    x0, y0 = to_pixel(box[0], box[1])
    x1, y1 = to_pixel(box[2], box[3])
    x0, x1 = sorted((max(0, min(width - 1, x0)), max(0, min(width - 1, x1))))
    y0, y1 = sorted((max(0, min(height - 1, y0)), max(0, min(height - 1, y1))))
    image[y0, x0:x1 + 1] = colour
    image[y1, x0:x1 + 1] = colour
    image[y0:y1 + 1, x0] = colour
    image[y0:y1 + 1, x1] = colour


def layer_picture(grid, plan, name, width, path):
    layer = grid["layers"][name]
    capacity = layer["capacity"].astype(float)
    usage = layer["usage"].astype(float)
    ratio = np.where(capacity > 0, usage / np.maximum(capacity, 1), 0.0)
    rows, columns = capacity.shape
    die = grid["die"]
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixel_x = np.clip(np.searchsorted(grid["x"], die[0] + (np.arange(width) + 0.5) / scale) - 1, 0, columns - 1)
    pixel_y = np.clip(np.searchsorted(grid["y"], die[3] - (np.arange(height) + 0.5) / scale) - 1, 0, rows - 1)
    image = colour_ramp(ratio[np.ix_(pixel_y, pixel_x)])
    blocked = (capacity == 0)[np.ix_(pixel_y, pixel_x)]
    image[blocked] = [60, 60, 60]

    def to_pixel(x, y):
        return int((x - die[0]) * scale), int((die[3] - y) * scale)

    # Macro obstructions fill their gcells, so the macros are drawn flat.
    for _, _, box in plan["macro"]:
        x0, y0 = to_pixel(box[0], box[3])
        x1, y1 = to_pixel(box[2], box[1])
        image[max(0, y0):y1 + 1, max(0, x0):x1 + 1] = [70, 70, 70]
        draw_box(image, box, to_pixel, [255, 255, 255])
    for _, box in plan["fence"]:
        draw_box(image, box, to_pixel, [0, 220, 255])
    for y, x in zip(*np.nonzero(usage > capacity)):
        centre_x, centre_y = to_pixel((grid["x"][x] + (grid["x"][x + 1] if x + 1 < columns else die[2])) / 2,
                                      (grid["y"][y] + (grid["y"][y + 1] if y + 1 < rows else die[3])) / 2)
        image[max(0, centre_y - 2):centre_y + 3, max(0, centre_x - 2):centre_x + 3] = [255, 0, 0]
    write_png(path, image)


# TABLES
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description="Global-route overflow by layer, region and net class")
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--route-report", type=Path)
    parser.add_argument("--edge", type=float, default=5.0)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--pictures", type=int, default=3)
    parser.add_argument("--layers", default="", help="comma-separated layers drawn whatever their overflow")
    arguments = parser.parse_args()

    grid = read_grid(arguments.dir / "grid.txt")
    plan = read_floorplan(arguments.dir / "floorplan.txt")
    crossings = read_nets(arguments.dir / "nets.txt")
    script_total, routed, adjustments = log_totals(arguments.log)

    # OVERFLOW CELLS
    columns = len(grid["x"])
    rows = len(grid["y"])
    die = grid["die"]
    boxes = region_boxes(plan, die, arguments.edge)
    overflow = {}
    for name, layer in grid["layers"].items():
        excess = layer["usage"] - layer["capacity"]
        for y, x in zip(*np.nonzero(excess > 0)):
            centre_x = (grid["x"][x] + (grid["x"][x + 1] if x + 1 < columns else die[2])) / 2
            centre_y = (grid["y"][y] + (grid["y"][y + 1] if y + 1 < rows else die[3])) / 2
            overflow[(name, int(x), int(y))] = (int(excess[y, x]), region_of(centre_x, centre_y, boxes))
    total = sum(tracks for tracks, _ in overflow.values())

    # CONSISTENCY
    if total != script_total:
        raise ReportError(f"grid gives {total} tracks, the report script {script_total}")
    if arguments.route_report:
        report_total, _ = route_report_total(arguments.route_report)
        if report_total != total:
            raise ReportError(f"{arguments.route_report} gives {report_total} tracks, the grid {total}")
        if not routed or int(routed[0][1]) != total:
            raise ReportError(f"the router's own overflow line does not give {total} tracks")
    unknown = [key for key in {(c[0], c[1], c[2]) for c in crossings} if key not in overflow]
    if unknown:
        raise ReportError(f"{len(unknown)} net crossings lie on gcells without overflow")
    bare = [key for key in overflow if key not in {(c[0], c[1], c[2]) for c in crossings}]

    # LAYER AND REGION
    layers = list(grid["layers"])
    regions = []
    for name, _ in boxes:
        if name not in regions:
            regions.append(name)
    by_region = collections.Counter()
    for (layer, _, _), (tracks, region) in overflow.items():
        by_region[(region, layer)] += tracks
    region_rows = []
    for region in regions:
        counts = [by_region[(region, layer)] for layer in layers]
        if sum(counts):
            region_rows.append([region] + counts + [sum(counts)])
    region_rows.append(["total"] + [sum(by_region[(r, layer)] for r in regions) for layer in layers] + [total])

    layer_rows = []
    for layer in layers:
        capacity = grid["layers"][layer]["capacity"]
        usage = grid["layers"][layer]["usage"]
        cells = sum(1 for key in overflow if key[0] == layer)
        tracks = sum(tracks for key, (tracks, _) in overflow.items() if key[0] == layer)
        share = 100.0 * usage.sum() / max(capacity.sum(), 1)
        layer_rows.append([layer, grid["direction"][layer], f"{share:.1f}", cells, tracks])

    # NET CLASSES
    class_nets = collections.defaultdict(set)
    class_crossings = collections.Counter()
    class_region = collections.Counter()
    driver_crossings = collections.Counter()
    detail_crossings = collections.Counter()
    for layer, x, y, net, net_class, driver in crossings:
        group = net_class.split(":")[0]
        class_nets[group].add(net)
        class_crossings[group] += 1
        class_region[(group, overflow[(layer, x, y)][1])] += 1
        driver_crossings[driver] += 1
        detail_crossings[net_class] += 1
    class_rows = []
    for group, count in class_crossings.most_common():
        worst = max((r for r in regions), key=lambda r: class_region[(group, r)])
        class_rows.append([group, len(class_nets[group]), count, f"{100.0 * count / len(crossings):.0f}", worst])
    driver_rows = [[driver, count] for driver, count in driver_crossings.most_common(8)]
    detail_rows = [[detail.replace(">", " to "), count] for detail, count in detail_crossings.most_common(12)]

    # PICTURES
    worst = [layer for layer in sorted(layers, key=lambda l: -sum(
        t for k, (t, _) in overflow.items() if k[0] == l)) if any(k[0] == layer for k in overflow)]
    asked = [layer for layer in arguments.layers.split(",") if layer]
    for layer in asked:
        if layer not in layers:
            sys.exit(f"congestion render: no layer {layer} in the grid")
    pictures = []
    for layer in asked + [layer for layer in worst[:arguments.pictures] if layer not in asked]:
        path = Path(f"{arguments.prefix}_{layer}.png")
        layer_picture(grid, plan, layer, arguments.width, path)
        pictures.append(str(path))

    text = [
        f"overflow {total} tracks on {len(overflow)} gcell layers",
        f"router: {', '.join(f'{e} edges, {t} tracks' for e, t in routed) or 'no route in this run'}",
        f"layer adjustments: {adjustments[0] if adjustments else 'not printed (no route in this run)'}",
        f"gcell layers with no net found: {len(bare)}",
        "",
        table(["layer", "direction", "usage %", "gcells over", "tracks over"], layer_rows),
        "",
        table(["region"] + layers + ["total"], region_rows),
        "",
        table(["net class", "nets", "crossings", "share %", "most in"], class_rows),
        "",
        table(["source units", "crossings"], driver_rows),
        "",
        table(["class in detail", "crossings"], detail_rows),
        "",
        "pictures: " + " ".join(pictures),
    ]
    Path(f"{arguments.prefix}.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"congestion report: FAIL {error}", file=sys.stderr)
        sys.exit(1)
