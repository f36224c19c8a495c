#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", re.M)
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            return stream.read()
    except OSError as error:
        sys.exit(f"lib cover: cannot read {path}: {error}")


# Masters of a flat netlist, with their instance counts
def masters(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    counts = collections.Counter()
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first == "module":
            modules += 1
        elif first not in DECLARATIONS:
            found = INSTANCE.match(statement)
            if not found:
                sys.exit(f"lib cover: {path}: unparsed statement {statement[:60]!r}")
            counts[found.group(1)] += 1
    if modules != 1 or not counts:
        sys.exit(f"lib cover: {path} holds {modules} modules and {sum(counts.values())} cells, a flat netlist is expected")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Every master of the netlists must be a cell of the Liberty files.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    arguments = parser.parse_args()

    cells = set()
    for path in arguments.lib:
        found = CELL.findall(read_text(path))
        if not found:
            sys.exit(f"lib cover: no cells in {path}")
        cells.update(found)

    missing = 0
    for path in arguments.netlists:
        counts = masters(path)
        absent = sorted(master for master in counts if master not in cells)
        for master in absent:
            print(f"lib cover: {path}: {master} ({counts[master]} instances) is in no Liberty file")
        missing += len(absent)
        print(f"lib cover: {path}: {len(counts)} masters, {sum(counts.values())} cells, {len(absent)} not covered")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
