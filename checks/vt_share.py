#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}  # core cells without logic


class CheckError(Exception):
    pass


def read_file(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# Class and area of each LEF macro
def read_lef(paths):
    macros = {}
    for path in paths:
        name, kind, area = None, None, None
        for number, line in enumerate(read_file(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name, kind, area = words[1], None, None
            elif name and words[0] == "CLASS":
                kind = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                try:
                    area = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: unparsed SIZE line")
            elif name and words[0] == "END" and words[1:] == [name]:
                if kind is None or area is None:
                    raise CheckError(f"{path}: macro {name} has no CLASS or SIZE")
                macros[name] = (kind, area)
                name = None
    if not macros:
        raise CheckError("no macros in the LEF files")
    return macros


# Instance name and master of every component of a DEF
def read_def(path):
    text = read_file(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component {' '.join(words)[:60]!r}")
        components.append((words[1], words[2]))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return components


# Instance name and master of every cell of a flat Verilog netlist
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_netlist(path):
    text = read_file(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    components = []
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
        elif first in ("input", "output", "inout", "wire", "assign"):
            continue
        else:
            found = INSTANCE.match(statement)
            if not found:
                raise CheckError(f"{path}: unparsed statement {statement[:60]!r}")
            components.append((found.group(2), found.group(1)))
    if modules != 1:
        raise CheckError(f"{path} holds {modules} modules, a flat netlist has one")
    return components


def read_design(path):
    if str(path).endswith(".def"):
        return read_def(path)
    if str(path).endswith(".v"):
        return read_netlist(path)
    raise CheckError(f"{path} is neither a DEF (.def) nor a netlist (.v)")


# Standard cells only: macros and cells without logic are left out
def standard_cells(components, macros):
    cells = []
    for name, master in components:
        if master not in macros:
            raise CheckError(f"no LEF macro {master} (instance {name})")
        kind = macros[master][0].split()
        if kind[0] == "BLOCK" or kind[0] == "CORE" and kind[1:2] and kind[1] in PHYSICAL:
            continue
        if kind[0] != "CORE":
            raise CheckError(f"{master} is of class {' '.join(kind)}, neither a core cell nor a block")
        cells.append((name, master))
    if not cells:
        raise CheckError("the design holds no standard cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a DEF or netlist.")
    parser.add_argument("design", type=pathlib.Path, help="DEF (.def) or flat Verilog netlist (.v)")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share allowed, as a fraction")
    arguments = parser.parse_args()

    try:
        cells = standard_cells(read_design(arguments.design), read_lef(arguments.lef))
        counts = collections.Counter()
        for name, master in cells:
            flavour = FLAVOUR.search(master)
            if not flavour:
                raise CheckError(f"{master} (instance {name}) has no threshold flavour in its name")
            counts[flavour.group(1)] += 1
    except CheckError as error:
        print(f"vt share: cannot run: {error}")
        return 2

    share = counts["SL"] / len(cells)
    print(f"vt share: {arguments.design}, {len(cells)} standard cells")
    for flavour, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"  {label:5s} {counts[flavour]:7d}  {100 * counts[flavour] / len(cells):5.1f}%")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"vt share: SLVT {100 * share:.1f}% of cells, limit {100 * arguments.limit:.0f}%, {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
