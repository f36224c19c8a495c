#!/usr/bin/env python3
"""Spare map for the integration notes, from the spare stage's group list and the
metal change's list of used spares."""
import argparse
import collections
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("groups", help="15_spare_groups.tsv of the spare stage")
    parser.add_argument("used", help="16_metal_spares.tsv of the metal change")
    parser.add_argument("out")
    args = parser.parse_args()

    members = collections.defaultdict(dict)
    with open(args.groups) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            match = re.match(r"^spare_(g\d+)_(\w+)$", row["instance"])
            if not match:
                sys.exit(f"spare map: unparsed instance {row['instance']}")
            members[match.group(1)][match.group(2)] = row
    used = collections.defaultdict(list)
    with open(args.used) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            used[row["group"]].append(row["kind"])
    if not members:
        sys.exit("spare map: no groups")

    with open(args.out, "w") as out:
        out.write("group,x_um,y_um,flavour,clk_leaf,apb_clock_leaf,used_by_drain\n")
        for group in sorted(members):
            cells = members[group]
            xs = [float(row["x_um"]) for row in cells.values()]
            ys = [float(row["y_um"]) for row in cells.values()]
            flavour = re.search(r"_ASAP7_75t_(\w+)$", cells["nand2_0"]["master"]).group(1)
            leaves = sorted({cells[kind]["clock_leaf"] for kind in ("dff0", "dff1")})
            apb_leaf = cells["dff2"]["clock_leaf"] if "dff2" in cells else ""
            out.write(f"{group},{sum(xs) / len(xs):.1f},{sum(ys) / len(ys):.1f},{flavour},"
                      f"{' '.join(leaves)},{apb_leaf},{' '.join(sorted(used.get(group, [])))}\n")
    print(f"spare map: {len(members)} groups, {sum(len(kinds) for kinds in used.values())} used spares, {args.out}")


if __name__ == "__main__":
    main()
