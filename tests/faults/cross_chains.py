#!/usr/bin/env python3
"""Deliberate test bug: swaps the scan inputs of two flops in different chains, in place."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
from scan_shift import CheckError, Chains, Netlist  # noqa: E402


def place(text):
    chain, position = text.split(":")
    return int(chain), int(position)


# Lines of one instance statement and the text inside its .SI( )
def scan_input(lines, name):
    start = re.compile(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(")
    for first, line in enumerate(lines):
        if start.match(line):
            break
    else:
        raise CheckError(f"{name} not found in the netlist text")
    last = first
    while not lines[last].rstrip().endswith(");"):
        last += 1
    for index in range(first, last + 1):
        found = re.search(r"\.SI\(([^()]*)\)", lines[index])
        if found:
            return index, found
    raise CheckError(f"{name} has no SI connection on a line of its own")


def main():
    parser = argparse.ArgumentParser(description="Swap the scan inputs of two flops in different chains, in place.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--first", type=place, default=(2, 300), metavar="CHAIN:FLOP")
    parser.add_argument("--second", type=place, default=(5, 600), metavar="CHAIN:FLOP")
    arguments = parser.parse_args()
    if arguments.first[0] == arguments.second[0]:
        print("cross chains: the two flops must lie in different chains")
        return 2

    try:
        chains = Chains(Netlist(arguments.netlist))
        names = []
        for chain, position in (arguments.first, arguments.second):
            flops = chains.trace(chain)[0]
            if position >= len(flops):
                raise CheckError(f"chain {chain} traces only {len(flops)} flops")
            names.append(flops[position])
        lines = arguments.netlist.read_text().splitlines(keepends=True)
        found = [scan_input(lines, name) for name in names]
    except CheckError as error:
        print(f"cross chains: {error}")
        return 2

    nets = [match.group(1) for _, match in found]
    for (index, match), net in zip(found, reversed(nets)):
        line = lines[index]
        lines[index] = line[:match.start(1)] + net + line[match.end(1):]
    arguments.netlist.write_text("".join(lines))
    for (chain, position), name, net, other in zip((arguments.first, arguments.second), names, nets, reversed(nets)):
        print(f"cross chains: {name.lstrip(chr(92))} (chain {chain}, flop {position}) SI {net.strip()} -> {other.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
