#!/usr/bin/env python3
"""Deliberate test bug: moves every cell of one spare group to the far side of the die, in place."""
import argparse
import re
import sys

PLACED = re.compile(r"^(\s*- (spare_(g\d\d)_(\w+)) \S+.*?\+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)", re.M)


def main():
    parser = argparse.ArgumentParser(description="Move one spare group across the die in a DEF, in place.")
    parser.add_argument("def_file")
    parser.add_argument("--group", help="group to move, such as g03; the group with dff2 by default")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    rows = [int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;\n.*?^END COMPONENTS", text, re.S | re.M)
    if not units or not die or len(rows) < 3 or not section:
        print(f"move spare group: {arguments.def_file} has no UNITS, DIEAREA, rows or COMPONENTS")
        return 2
    spares = PLACED.findall(section.group(0))
    group = arguments.group or next((g for _, _, g, kind, _, _ in spares if kind == "dff2"), None)
    members = [(name, int(x), int(y)) for _, name, g, _, x, y in spares if g == group]
    if not members:
        print(f"move spare group: no placed cell of group {group}")
        return 2

    # The group's centre goes to its mirror image through the die's centre. The
    # offset keeps the site grid and an even number of rows, so the cells stay in
    # rows of their own orientation.
    site = int(re.search(r"^ROW .* STEP (\d+) ", text, re.M).group(1))
    pitch = 2 * sorted({b - a for a, b in zip(sorted(set(rows)), sorted(set(rows))[1:])})[0]
    centre_x = sum(x for _, x, _ in members) / len(members)
    centre_y = sum(y for _, _, y in members) / len(members)
    x1, y1, x2, y2 = (int(v) for v in die.groups())
    dx = round((x1 + x2 - 2 * centre_x) / site) * site
    dy = round((y1 + y2 - 2 * centre_y) / pitch) * pitch

    def move(match):
        if match.group(3) != group:
            return match.group(0)
        return f"{match.group(1)}( {int(match.group(5)) + dx} {int(match.group(6)) + dy} )"

    body = PLACED.sub(move, section.group(0))
    open(arguments.def_file, "w").write(text[:section.start()] + body + text[section.end():])
    scale = int(units.group(1))
    print(f"move spare group: {len(members)} cells of {group} moved by ({dx / scale:.3f}, {dy / scale:.3f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
