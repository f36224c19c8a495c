#!/usr/bin/env python3
"""Deliberate test bug: moves placed cells from outside the matrix region into it, in place."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--count", type=int, default=6000, help="cells to move")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
region = re.search(r"^\s*- matrix \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if not region:
    raise SystemExit(f"{args.def_file} has no matrix region")
x1, y1, x2, y2 = (int(v) for v in region.groups())
step = 2 * units  # a grid of places inside the region, two microns apart
columns = (x2 - x1) // step

moved = 0


# Fill and tap cells count for no area in the check, so only logic cells are moved
def move(match):
    global moved
    master = match.group(2)
    x, y = int(match.group(3)), int(match.group(4))
    if moved >= args.count or master.startswith(("FILLER", "TAPCELL", "DECAP")) or x1 <= x < x2 and y1 <= y < y2:
        return match.group(0)
    place_x = x1 + (moved % columns) * step + units // 2
    place_y = y1 + (moved // columns) * step % (y2 - y1 - step)
    moved += 1
    return f"{match.group(1)}( {place_x} {place_y} )"


components = re.search(r"^COMPONENTS \d+ ;\n.*?^END COMPONENTS", text, re.S | re.M)
body = re.sub(r"^(\s*- \S+ (\S+) .*?\+ PLACED )\( (-?\d+) (-?\d+) \)", move, components.group(0), flags=re.M)
text = text[:components.start()] + body + text[components.end():]
open(args.def_file, "w").write(text)
print(f"moved {moved} placed cells into the matrix region")
