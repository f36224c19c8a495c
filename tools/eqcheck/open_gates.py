#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\)\s*;[ \t]*\n", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
HIGH = {"1'b1", "1'h1"}


def fail(text):
    sys.exit(f"open gates: FAIL, {text}")


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Clock gate cells of a flat netlist: name, span and pins
def gates(text, pattern):
    found = []
    for match in INSTANCE.finditer(text):
        if fnmatch.fnmatchcase(match.group(1), pattern):
            name = match.group(2).lstrip("\\")
            # An escaped name keeps the blank that ends it.
            pins = {pin: net.strip() + (" " if net.startswith("\\") else "") for pin, net in PIN.findall(match.group(3))}
            found.append((name, match.start(), match.end(), pins))
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Write the netlist with each new clock gate whose enable is tied high read as a wire from its clock."
    )
    parser.add_argument("--golden", required=True, help="netlist of the design without the new gates")
    parser.add_argument("--netlist", required=True, help="netlist with the new gates forced open")
    parser.add_argument("--cell", required=True, help="pattern of the clock gate cells")
    parser.add_argument("--pins", default="CLK,ENA,GCLK", help="clock, enable and gated clock pins")
    parser.add_argument("--new", required=True, help="new wrapper instances, one MODULE.INSTANCE a line")
    parser.add_argument("--release", default="", help="instance path of the wrapper whose enable stays")
    parser.add_argument("--only", default="*", help="pattern of the gate paths to open; other new gates stay cells")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    clock, enable, gated = arguments.pins.split(",")
    wrappers = {line.strip().rsplit(".", 1)[-1] for line in read(arguments.new).splitlines() if line.strip()}
    if not wrappers:
        fail(f"{arguments.new} names no wrapper instance")
    old = {name for name, _, _, _ in gates(read(arguments.golden), arguments.cell)}
    text = read(arguments.netlist)

    # NEW GATES
    # A gate that the golden lacks must sit in a new wrapper instance and have its
    # enable tied high, but for the released one, whose enable has to stay a net.
    opened = []
    released = []
    kept = []
    for name, start, end, pins in gates(text, arguments.cell):
        if name in old:
            continue
        path = name.rsplit(".", 1)[0]
        if path.rsplit(".", 1)[-1] not in wrappers:
            fail(f"clock gate {name} is not in a new wrapper instance")
        if any(pin not in pins for pin in (clock, enable, gated)):
            fail(f"clock gate {name} lacks one of the pins {arguments.pins}")
        if arguments.release and path == arguments.release:
            if pins[enable].strip() in HIGH:
                fail(f"released gate {name} has its enable tied high")
            released.append(name)
        elif pins[enable].strip() in HIGH and not fnmatch.fnmatchcase(name, arguments.only):
            kept.append(name)
        elif pins[enable].strip() in HIGH:
            opened.append((start, end, f"  assign {pins[gated].strip()} = {pins[clock]};\n"))
        else:
            fail(f"new clock gate {name} has enable {pins[enable].strip()}, not tied high")
    if not opened:
        fail(f"no new clock gate in {arguments.netlist}")
    if arguments.release and len(released) != 1:
        fail(f"{len(released)} clock gates found at the released path {arguments.release}")

    for start, end, replacement in sorted(opened, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"open gates: {len(opened)} new clock gates with the enable tied high read as wires, "
          f"{len(kept)} kept as cells, {len(released)} released")


if __name__ == "__main__":
    main()
