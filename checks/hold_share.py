#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

from vt_share import CheckError, read_def, read_lef, standard_cells


def main():
    parser = argparse.ArgumentParser(description="Area of the hold buffers as a share of the standard-cell area of a DEF.")
    parser.add_argument("design", type=pathlib.Path, help="DEF of the final database")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--limit", type=float, required=True, help="largest share allowed, as a fraction")
    parser.add_argument("--pattern", default=r"hold\d+", help="instance names that hold repair gives (regular expression)")
    parser.add_argument("--allow-none", action="store_true", help="pass a design without hold buffers")
    arguments = parser.parse_args()

    try:
        if not str(arguments.design).endswith(".def"):
            raise CheckError(f"{arguments.design} is no DEF")
        pattern = re.compile(arguments.pattern)
        macros = read_lef(arguments.lef)
        cells = standard_cells(read_def(arguments.design), macros)
    except (CheckError, re.error) as error:
        print(f"hold share: cannot run: {error}")
        return 2

    held = [(name, master) for name, master in cells if pattern.fullmatch(name)]
    if not held and not arguments.allow_none:
        print(f"hold share: cannot run: no instance name matches {arguments.pattern}, so the hold buffers are not found")
        return 2
    total = sum(macros[master][1] for _, master in cells)
    area = sum(macros[master][1] for _, master in held)
    share = area / total
    print(f"hold share: {arguments.design}, {len(cells)} standard cells, {total:.1f} um2")
    for master, count in sorted(collections.Counter(master for _, master in held).items()):
        print(f"  {master:28s} {count:6d}  {count * macros[master][1]:8.1f} um2")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"hold share: {len(held)} hold buffers, {area:.1f} um2, {100 * share:.2f}% of the cell area, "
          f"limit {100 * arguments.limit:.0f}%, {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
