#!/usr/bin/env python3
"""Deliberate test bug: ties the enable of one macro clock gate low in a netlist, in place."""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Tie the enable of one macro clock gate low, in place.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--gate", default="u_payload.g_slice[0].g_copy[0].g_bank[0].u_ram.u_read_gate.u_icg")
    arguments = parser.parse_args()

    lines = arguments.netlist.read_text().splitlines(keepends=True)
    start = re.compile(r"^\s*ICG\w+\s+\\?" + re.escape(arguments.gate) + r"\s")
    first = next((k for k, line in enumerate(lines) if start.match(line)), None)
    if first is None:
        print(f"tie macro gate: no clock gate {arguments.gate} in {arguments.netlist}")
        return 2
    last = first
    while not lines[last].rstrip().endswith(");"):
        last += 1
    connection = re.compile(r"\.ENA\(([^()]*)\)")
    index = next((k for k in range(first, last + 1) if connection.search(lines[k])), None)
    if index is None:
        print(f"tie macro gate: {arguments.gate} has no ENA connection")
        return 2
    found = connection.search(lines[index])
    lines[index] = lines[index][:found.start(1)] + "1'b0" + lines[index][found.end(1):]
    arguments.netlist.write_text("".join(lines))
    print(f"tie macro gate: {arguments.gate} ENA {found.group(1).strip()} -> 1'b0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
