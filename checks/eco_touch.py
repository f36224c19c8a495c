#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

from vt_share import CheckError, read_file, read_lef

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
LISTED = 20  # instances printed for each kind of change


# Name, master, location and orientation of every component of a DEF
def read_placed_def(path):
    text = read_file(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    if not design or not units:
        raise CheckError(f"{path} has no DESIGN or UNITS DISTANCE line")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")

    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component {' '.join(words)[:60]!r}")
        name, master, place = words[1], words[2], None
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 == len(words):
                raise CheckError(f"{path}: unparsed component {' '.join(words)[:80]!r}")
            keyword = words[index + 1]
            index += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                shape = words[index:index + 5]
                if (len(shape) < 5 or shape[0] != "(" or shape[3] != ")" or shape[4] not in ORIENTATIONS
                        or not re.fullmatch(r"-?\d+", shape[1]) or not re.fullmatch(r"-?\d+", shape[2])):
                    raise CheckError(f"{path}: unparsed placement of {name}")
                place = (int(shape[1]), int(shape[2]), shape[4])
                index += 5
            while index < len(words) and words[index] != "+":
                index += 1
        if name in components:
            raise CheckError(f"{path}: instance {name} is listed twice")
        components[name] = (master, place)
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return design.group(1), int(units.group(1)), components


# Kind of each master: logic (standard cells and macros), tap or fill
def kind_of(master, macros):
    if master not in macros:
        raise CheckError(f"no LEF macro {master}")
    kind = macros[master][0]
    if kind == "CORE SPACER":
        return "fill"
    if kind == "CORE WELLTAP":
        return "tap"
    if kind in LOGIC_CLASSES or kind.split()[0] == "BLOCK":
        return "logic"
    raise CheckError(f"{master} is of class {kind}, which the check does not sort")


def distance(before, after):
    if before is None or after is None:
        return 0
    return abs(after[0] - before[0]) + abs(after[1] - before[1])


def show_place(place, units):
    if place is None:
        return "unplaced"
    return f"({place[0] / units:.3f} {place[1] / units:.3f}) {place[2]}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare(base, eco, macros):
    kinds = {}
    for design in (base, eco):
        for name, (master, _) in design.items():
            if master not in kinds:
                try:
                    kinds[master] = kind_of(master, macros)
                except CheckError as error:
                    raise CheckError(f"{error} (instance {name})")
    base = {name: value for name, value in base.items() if kinds[value[0]] != "fill"}
    eco = {name: value for name, value in eco.items() if kinds[value[0]] != "fill"}

    added = sorted((name for name in eco if name not in base), key=natural)
    removed = sorted((name for name in base if name not in eco), key=natural)
    kept = sorted((name for name in base if name in eco), key=natural)
    resized = [name for name in kept if base[name][0] != eco[name][0]]
    moved = [name for name in kept if base[name][1] != eco[name][1]]

    # A tap placed again on its own site under another name is no change of the layout.
    new_taps = collections.defaultdict(list)
    for name in added:
        if kinds[eco[name][0]] == "tap":
            new_taps[eco[name]].append(name)
    renamed_taps = {}
    for name in removed:
        if kinds[base[name][0]] == "tap" and new_taps[base[name]]:
            renamed_taps[name] = new_taps[base[name]].pop()
    replaced = set(renamed_taps.values())
    added = [name for name in added if name not in replaced]
    removed = [name for name in removed if name not in renamed_taps]

    return kinds, base, eco, added, removed, resized, moved, renamed_taps


def main():
    parser = argparse.ArgumentParser(description="Instances that an ECO added, removed, resized or moved against its base DEF.")
    parser.add_argument("base", type=pathlib.Path, help="DEF of the base database")
    parser.add_argument("eco", type=pathlib.Path, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--limit", type=float, required=True, help="largest share of touched instances, as a fraction")
    parser.add_argument("--max-untouched-moved", type=int, help="most cells that may move without being resized")
    arguments = parser.parse_args()

    try:
        if not 0 <= arguments.limit <= 1:
            raise CheckError(f"limit {arguments.limit} is no fraction")
        macros = read_lef(arguments.lef)
        base_design, base_units, base_all = read_placed_def(arguments.base)
        eco_design, eco_units, eco_all = read_placed_def(arguments.eco)
        if base_design != eco_design or base_units != eco_units:
            raise CheckError(f"the DEFs differ in design ({base_design}, {eco_design}) or units ({base_units}, {eco_units})")
        kinds, base, eco, added, removed, resized, moved, renamed_taps = compare(base_all, eco_all, macros)
        counted = sum(1 for master, _ in base.values() if kinds[master] == "logic")
        if counted == 0:
            raise CheckError(f"{arguments.base} holds no standard cells or macros")
    except CheckError as error:
        print(f"eco touch: cannot run: {error}")
        return 2

    taps = sum(1 for master, _ in base.values() if kinds[master] == "tap")
    fill_base = len(base_all) - len(base)
    fill_eco = len(eco_all) - len(eco)
    print(f"eco touch: base {arguments.base}, ECO {arguments.eco}")
    print(f"eco touch: the base's {counted} standard cells and macros are counted. Taps ({taps}) count when added,")
    print("  removed or moved, because the ECO keeps them in place. Fill and decap cells are left out, because the")
    print(f"  ECO places them again ({fill_base} before, {fill_eco} after).")
    if renamed_taps:
        print(f"eco touch: {len(renamed_taps)} taps have another name on their own site and count as untouched")

    touched = set(added) | set(removed) | set(resized) | set(moved)
    resized_set = set(resized)
    units = base_units
    untouched_moved = [name for name in moved if name not in resized_set]
    print(f"  {'change':22s} {'instances':>9s} {'share':>7s}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("touched (any change)", touched)):
        print(f"  {label:22s} {len(names):9d} {100 * len(names) / counted:6.2f}%")
    largest = max((distance(base[name][1], eco[name][1]) / units for name in untouched_moved), default=0.0)
    print(f"eco touch: untouched cells moved: {len(untouched_moved)}, the farthest by {largest:.3f} um")

    if added:
        print("added cells by master:")
        for master, count in sorted(collections.Counter(eco[name][0] for name in added).items()):
            print(f"  {master:28s} {count:6d}")
    for label, names, describe in (
            ("added", added, lambda name: f"{eco[name][0]} {show_place(eco[name][1], units)}"),
            ("removed", removed, lambda name: f"{base[name][0]} {show_place(base[name][1], units)}"),
            ("resized", resized, lambda name: f"{base[name][0]} -> {eco[name][0]}"),
            ("moved", moved, lambda name: f"{eco[name][0]} {show_place(base[name][1], units)} -> "
                                          f"{show_place(eco[name][1], units)}")):
        if names:
            print(f"first {min(LISTED, len(names))} of {len(names)} {label}:")
            for name in names[:LISTED]:
                print(f"  {name} {describe(name)}")

    share = len(touched) / counted
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    if arguments.max_untouched_moved is not None and len(untouched_moved) > arguments.max_untouched_moved:
        print(f"eco touch: {len(untouched_moved)} untouched cells moved, over {arguments.max_untouched_moved}")
        verdict = "FAIL"
    print(f"eco touch: {len(touched)} instances touched, {100 * share:.2f}% of {counted}, "
          f"limit {100 * arguments.limit:g}%, {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
