#!/usr/bin/env python3
import argparse
import re
import sys

# ACCESS WINDOWS
# Turned by 90 degrees, the pins lie on an edge that runs along M4 and can
# only be reached by a V4 from M5. The kit's M4 obstruction covers the pins,
# so the via's M4 enclosure always lands in it. Each signal pin gets a window
# in the M4 obstruction, as an abstract with its blockage cut around the pins
# would have. The window reaches 0.072 um, the spacing to wide metal, past
# each side of the pin, so that a via whose M4 stays within the pin's width
# fits and the stock VIA45, whose M4 overhangs the pin, does not: with its
# minimum-area patch it can run into the macro's own supply straps. Inside
# the window the macro has only its pins and the ends of its own power
# straps, which the view keeps.
DEPTH = 0.120
MARGIN = 0.072

# PIN VIAS
# Many pins stand 0.024 um in front of the end of a 0.096 um supply strap. The
# stock VIA45 overhangs such a pin towards the strap and breaks the 0.072 um
# spacing to wide metal. These vias keep the M4 enclosure inside the pin's
# width and on its inner edge, and put the 0.011 um end enclosure and the
# minimum area outside the macro, one via for pins that face north and one
# for pins that face south. OpenROAD's pin access keeps only one via of each
# size, so the south via's patch is one grid step longer than the north
# one's. Neither patch may be an even multiple of 0.024 um long, which the
# kit's DRC deck forbids.
PIN_VIAS = """VIA VIA45_SRAM_PIN_N
  LAYER M4 ;
    RECT -0.012 -0.012 0.012 0.072 ;
  LAYER V4 ;
    RECT -0.012 -0.001 0.012 0.023 ;
  LAYER M5 ;
    RECT -0.012 -0.012 0.012 0.034 ;
END VIA45_SRAM_PIN_N

VIA VIA45_SRAM_PIN_S
  LAYER M4 ;
    RECT -0.012 -0.096 0.012 0.012 ;
  LAYER V4 ;
    RECT -0.012 -0.023 0.012 0.001 ;
  LAYER M5 ;
    RECT -0.012 -0.034 0.012 0.012 ;
END VIA45_SRAM_PIN_S

"""


def rects(text):
    return [tuple(float(value) for value in found)
            for found in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", text)]


def signal_pins(text):
    pins = []
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if not re.search(r"USE (POWER|GROUND)", body):
            pins.extend(rects(body))
    return pins


def obstruction(pins, width, height):
    west = all(left <= 0.0 for left, _, _, _ in pins)
    if not west and not all(right >= width for _, _, right, _ in pins):
        sys.exit("signal pins are not all on the west or all on the east edge")
    spans = sorted((max(bottom - MARGIN, 0.0), min(top + MARGIN, height))
                   for _, bottom, _, top in pins)

    band = (0.0, DEPTH) if west else (width - DEPTH, width)
    boxes = [(DEPTH, 0.0, width, height) if west else (0.0, 0.0, width - DEPTH, height)]
    start = 0.0
    for bottom, top in spans:
        if bottom > start:
            boxes.append((band[0], start, band[1], bottom))
        start = max(start, top)
    if start < height:
        boxes.append((band[0], start, band[1], height))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the kit's macro LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    width, height = float(size.group(1)), float(size.group(2))

    obs = text.index("\n  OBS")
    layer = re.compile(r"\n    LAYER M4 ;\n((?:\s*RECT[^;]*;\n)+)").search(text, obs)
    if layer is None or rects(layer.group(1)) != [(0.0, 0.0, width, height)]:
        sys.exit(f"{args.lef}: M4 obstruction is not the whole macro")
    pins = signal_pins(text)
    boxes = obstruction(pins, width, height)
    body = "".join(f"    RECT {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} ;\n"
                   for left, bottom, right, top in boxes)
    text = text[:layer.start(1)] + body + text[layer.end(1):]
    macro = text.index("\nMACRO ") + 1
    text = text[:macro] + PIN_VIAS + text[macro:]

    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.out}: {len(pins)} pin windows, {PIN_VIAS.count('END VIA')} pin vias")


if __name__ == "__main__":
    main()
