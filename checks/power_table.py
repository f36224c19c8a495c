#!/usr/bin/env python3
import argparse
import csv
import pathlib
import sys

SECTIONS = (("group", "By group"), ("hierarchy", "By hierarchy"), ("rest", "The rest by cell name"))
GROUP_ORDER = ["macro", "clock", "sequential", "combinational", "leakage"]
GROUP_NAMES = {"macro": "macros", "clock": "clock tree", "leakage": "leakage, part of the above"}


class TableError(Exception):
    pass


def labelled(text):
    label, _, path = text.partition("=")
    if not label or not path:
        raise argparse.ArgumentTypeError(f"expected LABEL=FILE, got {text!r}")
    return label, pathlib.Path(path)


def read_tsv(path, columns):
    if not path.is_file():
        raise TableError(f"{path} not found")
    with open(path, newline="") as reader:
        rows = list(csv.DictReader(reader, delimiter="\t"))
    if not rows or any(column not in rows[0] for column in columns):
        raise TableError(f"{path} lacks the columns {', '.join(columns)}")
    return rows


def read_summary(path):
    info = {}
    rows = {}
    for row in read_tsv(path, ["section", "name", "cells", "total_mw"]):
        if row["section"] == "info":
            info[row["name"]] = row["cells"]
            continue
        try:
            rows[(row["section"], row["name"])] = float(row["total_mw"])
        except ValueError:
            raise TableError(f"unparsed power {row['total_mw']!r} for {row['name']} in {path}")
    if ("total", "total") not in rows:
        raise TableError(f"{path} has no total")
    return info, rows


def order(section, names):
    if section == "group":
        return sorted(names, key=lambda name: (GROUP_ORDER.index(name) if name in GROUP_ORDER else 99, name))
    first = [name for name in ("macros",) if name in names]
    modules = sorted(name for name in names if name.startswith("u_"))
    last = [name for name in ("clock tree", "port buffers", "spare cells", "rest") if name in names]
    other = sorted(set(names) - set(first) - set(modules) - set(last))
    return first + modules + other + last


def power_tables(summaries):
    labels = [label for label, _ in summaries]
    data = {label: read_summary(path) for label, path in summaries}
    lines = []
    width = max(12, *(len(label) + 2 for label in labels))
    compare = len(labels) == 2
    head = f"{'':28}" + "".join(f"{label:>{width}}" for label in labels) + (f"{'change':>{width}}" if compare else "")
    lines.append("Power in mW at the typical corner, macros with their assumed share")
    for label, path in summaries:
        info = data[label][0]
        lines.append(f"  {label}: {path}, {info.get('window_ns', '?')} ns, activity on "
                     f"{info.get('annotated_pct', '?')}% of the pins")
    lines.append("")
    lines.append(head)
    lines.append(f"{'total':28}" + "".join(f"{data[label][1][('total', 'total')]:>{width}.2f}" for label in labels)
                 + (f"{data[labels[1]][1][('total', 'total')] - data[labels[0]][1][('total', 'total')]:>+{width}.2f}"
                    if compare else ""))
    for section, title in SECTIONS:
        names = {name for label in labels for (kind, name) in data[label][1] if kind == section}
        if not names:
            continue
        lines.append("")
        lines.append(title)
        for name in order(section, names):
            values = [data[label][1].get((section, name)) for label in labels]
            text = "".join(f"{'-':>{width}}" if value is None else f"{value:>{width}.2f}" for value in values)
            if compare:
                change = (values[1] or 0.0) - (values[0] or 0.0)
                text += f"{change:>+{width}.2f}"
            shown = GROUP_NAMES.get(name, name) if section == "group" else name
            lines.append(f"  {shown:26}" + text)
    return lines


# REGISTER BANKS
# A bank whose clock runs in the idle window loads on cycles with nothing valid.
def bank_table(banks):
    data = {}
    for label, path in banks:
        rows = read_tsv(path, ["bank", "flops", "total_mw", "clock_mhz", "output_mhz"])
        data[label] = {row["bank"]: row for row in rows}
    labels = [label for label, _ in banks]
    idle = labels[0]
    names = sorted(data[idle], key=lambda name: -float(data[idle][name]["total_mw"]))
    lines = ["", f"Register banks, by power in the {idle} window (clock and output in millions of edges a second)",
             f"  {'bank':48}{'flops':>6}" + "".join(f"{label + ' mW':>12}{'clock':>8}{'output':>8}" for label in labels)]
    idle_clocked = 0.0
    for name in names:
        text = f"  {name:48}{data[idle][name]['flops']:>6}"
        for label in labels:
            row = data[label].get(name)
            if row is None:
                text += f"{'-':>12}{'-':>8}{'-':>8}"
            else:
                text += f"{float(row['total_mw']):>12.3f}{float(row['clock_mhz']):>8.1f}{float(row['output_mhz']):>8.1f}"
        if float(data[idle][name]["clock_mhz"]) > 0.0:
            idle_clocked += float(data[idle][name]["total_mw"])
        lines.append(text)
    lines.append(f"  banks clocked in the {idle} window: {idle_clocked:.2f} mW")
    return lines


# LIMITS
# A maximum fails the run when the total is over it. A goal is judged elsewhere and
# only printed.
def limit(text):
    label, _, value = text.partition("=")
    try:
        return label, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"expected LABEL=MW, got {text!r}")


def limit_lines(summaries, maxima, goals):
    totals = {label: read_summary(path)[1][("total", "total")] for label, path in summaries}
    lines = []
    failed = False
    for kind, bounds in (("limit", maxima), ("goal", goals)):
        for label, bound in bounds:
            if label not in totals:
                raise TableError(f"no summary labelled {label} for its {kind}")
            over = totals[label] > bound
            if kind == "limit":
                failed |= over
                verdict = "FAIL" if over else "pass"
            else:
                verdict = "over, judged by sign-off" if over else "under, judged by sign-off"
            lines.append(f"power limits: {label} {totals[label]:.2f} mW, {kind} {bound:.2f} mW: {verdict}")
    if maxima:
        lines.append("power limits: " + ("FAIL" if failed else "PASS"))
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description="Tables of power by group and hierarchy from power summaries.")
    parser.add_argument("--summary", action="append", type=labelled, required=True, help="LABEL=summary.tsv")
    parser.add_argument("--banks", action="append", type=labelled, default=[],
                        help="LABEL=banks.tsv; the first is the window the banks are ordered by")
    parser.add_argument("--max", action="append", type=limit, default=[], help="LABEL=MW that the total must not pass")
    parser.add_argument("--goal", action="append", type=limit, default=[], help="LABEL=MW, printed only")
    parser.add_argument("--limits-only", action="store_true", help="print the limits and not the tables")
    arguments = parser.parse_args()
    try:
        lines = [] if arguments.limits_only else power_tables(arguments.summary)
        if arguments.banks and not arguments.limits_only:
            lines += bank_table(arguments.banks)
        limits, failed = limit_lines(arguments.summary, arguments.max, arguments.goal)
    except TableError as error:
        print(f"power table: cannot run: {error}")
        return 2
    print("\n".join(lines + ([""] if lines and limits else []) + limits))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
