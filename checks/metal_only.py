#!/usr/bin/env python3
"""Metal-only check of a changed layout against its start.

Every component keeps its master, place and orientation, fill included, the special
nets keep their wiring, and no net outside the changed list has other wiring. The
rerouted nets are listed with their length on each layer.
"""
import argparse
import collections
import re
import sys


class CheckError(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    return match.group(2)


def components(text, path):
    placed = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed component {statement.strip()[:60]!r}")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        placed[match.group(1)] = (match.group(2), place.groups() if place else None)
    return placed


def nets(text, name, path):
    found = {}
    for item in section(text, name, path).split(" ;\n"):
        if not item.strip():
            continue
        match = re.match(r"\s*- (\S+)(.*)", item, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed net {item.strip()[:60]!r}")
        head, _, wiring = match.group(2).partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        found[match.group(1)] = (pins, " ".join(wiring.split()))
    return found


def lengths(wiring):
    per_layer = collections.Counter()
    for statement in re.split(r"\b(?:NEW)\b", wiring):
        words = re.findall(r"\(|\)|[^\s()]+", statement)
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                index = close + 1
            elif words[index] == "RECT":
                index = words.index(")", index) + 1
            else:
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            per_layer[layer] += abs(x2 - x1) + abs(y2 - y1)
    return per_layer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed_def")
    parser.add_argument("--changed", required=True, help="file with one changed net a line")
    args = parser.parse_args()
    try:
        start_text = read(args.start)
        changed_text = read(args.changed_def)
        listed = {line.strip() for line in read(args.changed).splitlines() if line.strip()}
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", changed_text, re.M).group(1))
        start_cells = components(start_text, args.start)
        changed_cells = components(changed_text, args.changed_def)
        start_nets = nets(start_text, "NETS", args.start)
        changed_nets = nets(changed_text, "NETS", args.changed_def)
        start_special = nets(start_text, "SPECIALNETS", args.start)
        changed_special = nets(changed_text, "SPECIALNETS", args.changed_def)
    except (CheckError, AttributeError) as error:
        print(f"metal only: cannot run: {error}")
        sys.exit(2)

    misses = []
    added = sorted(set(changed_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(changed_cells))
    moved = sorted(name for name in set(start_cells) & set(changed_cells)
                   if start_cells[name][1] != changed_cells[name][1])
    swapped = sorted(name for name in set(start_cells) & set(changed_cells)
                     if start_cells[name][0] != changed_cells[name][0])
    for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized or swapped", swapped)):
        print(f"cells {kind}: {len(names)}{', ' + ', '.join(names[:10]) if names else ''}")
        if names:
            misses.append(f"cells {kind}")

    special_changed = sorted(name for name in set(start_special) | set(changed_special)
                             if start_special.get(name) != changed_special.get(name))
    print(f"special nets changed: {len(special_changed)}{', ' + ', '.join(special_changed[:10]) if special_changed else ''}")
    if special_changed:
        misses.append("special nets changed")

    rewired = sorted(name for name in set(start_nets) | set(changed_nets)
                     if start_nets.get(name) != changed_nets.get(name))
    unlisted = [name for name in rewired if name not in listed]
    print(f"nets with other pins or wiring: {len(rewired)}, outside the changed list: {len(unlisted)}"
          f"{', ' + ', '.join(unlisted[:10]) if unlisted else ''}")
    if unlisted:
        misses.append("nets outside the changed list were rerouted")
    unchanged = sorted(name for name in listed if name not in rewired)
    if unchanged:
        print(f"listed nets left as they were: {', '.join(unchanged)}")

    print("net\tpins\tlength_um\tlayers")
    total = 0
    for name in sorted(listed):
        if name not in changed_nets:
            misses.append(f"listed net {name} is missing")
            continue
        pins, wiring = changed_nets[name]
        per_layer = lengths(wiring)
        length = sum(per_layer.values()) / units
        total += length
        layers = " ".join(f"{layer}:{value / units:.1f}" for layer, value in sorted(per_layer.items()))
        print(f"{name}\t{len(pins)}\t{length:.1f}\t{layers}")
    print(f"rerouted: {len(listed)} nets, {total:.1f} um")

    if misses:
        print(f"metal only: FAIL, {'; '.join(misses)}")
        sys.exit(1)
    print(f"metal only: PASS, {len(changed_cells)} components unchanged, {len(listed)} nets rerouted")


if __name__ == "__main__":
    main()
