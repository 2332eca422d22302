#!/usr/bin/env python3
"""Timing view of an SRAM macro with its input slew limit written out.

The kit's SRAM views give the library a default_max_transition, which is
also the top of the slew range of their timing tables, and set no
max_transition on any pin. The layout's repairs take a pin's limit only
where the pin names one, so they leave the SRAM data inputs as slow as the
wire makes them (runs: "Slew at the SRAM inputs"). This writes a copy of a
view in which every input pin and bus that is not a clock carries
max_transition equal to the library's default, and nothing else changes.

It fails when the view has no default limit, a group of another shape than
the kit's, an input that already names a limit, or no input to limit.
"""
import argparse
import re
import sys

GROUP = re.compile(r"^(\s*)(pin|bus)\s*\(\s*([A-Za-z_][\w\[\]]*)\s*\)\s*\{\s*$")
DIRECTION = re.compile(r"^(\s*)direction\s*:\s*(\w+)\s*;\s*$")
DEFAULT = re.compile(r"^\s*default_max_transition\s*:\s*([0-9.eE+-]+)\s*;\s*$")


def fail(message):
    sys.exit("sram_lib: " + message)


def derive(lines):
    limit = None
    for line in lines:
        found = DEFAULT.match(line)
        if found:
            if limit is not None:
                fail("default_max_transition is given twice")
            limit = found.group(1)
    if limit is None:
        fail("the view has no default_max_transition")

    # Each pin or bus group of the kit's views opens on a line of its own
    # and closes with a line that holds only "}" at its own indent; the
    # group's own attributes come before any nested group.
    out = []
    limited = []
    index = 0
    while index < len(lines):
        line = lines[index]
        found = GROUP.match(line)
        if not found:
            out.append(line)
            index += 1
            continue
        indent, _, name = found.groups()
        end = index + 1
        while end < len(lines) and lines[end].rstrip("\n") != indent + "}":
            if GROUP.match(lines[end]):
                fail("a group inside %s: %s" % (name, lines[end].strip()))
            end += 1
        if end == len(lines):
            fail("group %s is not closed at its own indent" % name)
        body = lines[index + 1:end]
        text = "".join(body)
        direction = None
        for position, entry in enumerate(body):
            found_dir = DIRECTION.match(entry)
            if found_dir and direction is None:
                direction, direction_at = found_dir, position
        if direction is None:
            fail("group %s has no direction" % name)
        is_input = direction.group(2) == "input"
        is_clock = re.search(r"^\s*clock\s*:\s*true\s*;", text, re.M) is not None
        if is_input and re.search(r"^\s*max_transition\s*:", text, re.M):
            fail("input %s already names max_transition" % name)
        out.append(line)
        for position, entry in enumerate(body):
            out.append(entry)
            if is_input and not is_clock and position == direction_at:
                out.append("%smax_transition : %s;\n" % (direction.group(1), limit))
        if is_input and not is_clock:
            limited.append(name)
        out.append(lines[end])
        index = end + 1
    if not limited:
        fail("no input pin or bus to limit")
    return out, limit, limited


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, help="the kit's timing view")
    parser.add_argument("--out", required=True, help="the view to write")
    args = parser.parse_args()
    with open(args.lib) as source:
        lines = source.readlines()
    out, limit, limited = derive(lines)
    with open(args.out, "w") as target:
        target.write("/* Written by scripts/sram_lib.py from the kit's view: every input\n"
                     "   that is not a clock carries max_transition %s. */\n" % limit)
        target.writelines(out)
    print("sram_lib: %s: max_transition %s on %s" % (args.out, limit, ", ".join(limited)))


if __name__ == "__main__":
    main()
