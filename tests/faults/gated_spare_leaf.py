#!/usr/bin/env python3
"""Deliberate test bug: moves the clock pin of one spare flop to a leaf behind a clock gate, in place."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
from scan_shift import CheckError, Netlist  # noqa: E402

TREE_CELL = re.compile(r"(BUF|INV|CKINV|HB)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"(SDF|DFF)\w*_ASAP7_75t_(R|L|SL)$")


# A net below the gate's output, through its buffers, that clocks flops
def gated_leaf(netlist, loads, gate):
    pending = [netlist.find(netlist.instances[gate][1]["GCLK"][0])]
    seen = set(pending)
    while pending:
        net = pending.pop(0)
        if any(pin == "CLK" and FLOP.match(netlist.instances[instance][0]) for instance, pin in loads.get(net, [])):
            return net
        for instance, pin in loads.get(net, []):
            if pin == "A" and TREE_CELL.match(netlist.instances[instance][0]):
                following = netlist.find(netlist.instances[instance][1]["Y"][0])
                if following not in seen:
                    seen.add(following)
                    pending.append(following)
    return None


def main():
    parser = argparse.ArgumentParser(description="Clock one spare flop from a gated leaf in a netlist, in place.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--flop", default="spare_g00_dff0")
    parser.add_argument("--gate", default="u_lane_input.", help="the first clock gate whose name starts so is used")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        loads = {}
        for instance, (master, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    loads.setdefault(netlist.find(bit), []).append((instance, pin))
        flop = next((name for name in netlist.instances if name.lstrip("\\") == arguments.flop), None)
        if flop is None:
            raise CheckError(f"no instance {arguments.flop}")
        gates = sorted(name for name, (master, _) in netlist.instances.items()
                       if CLOCK_GATE.match(master) and name.lstrip("\\").startswith(arguments.gate))
        leaf, gate = None, None
        for gate in gates:
            leaf = gated_leaf(netlist, loads, gate)
            if leaf:
                break
        if leaf is None:
            raise CheckError(f"no clock gate starting {arguments.gate} clocks a flop")

        lines = arguments.netlist.read_text().splitlines(keepends=True)
        start = re.compile(r"^\s*\w+\s+" + re.escape(flop) + r"\s*\(")
        first = next((k for k, line in enumerate(lines) if start.match(line)), None)
        if first is None:
            raise CheckError(f"{flop} not found in the netlist text")
        last = first
        while not lines[last].rstrip().endswith(");"):
            last += 1
        connection = re.compile(r"\.CLK\(([^()]*)\)")
        index = next((k for k in range(first, last + 1) if connection.search(lines[k])), None)
        if index is None:
            raise CheckError(f"{flop} has no CLK connection on a line of its own")
    except CheckError as error:
        print(f"gated spare leaf: {error}")
        return 2

    found = connection.search(lines[index])
    text = f"{leaf} " if leaf.startswith("\\") else leaf
    lines[index] = lines[index][:found.start(1)] + text + lines[index][found.end(1):]
    arguments.netlist.write_text("".join(lines))
    print(f"gated spare leaf: {arguments.flop} CLK {found.group(1).strip()} -> {leaf.lstrip(chr(92))}, "
          f"behind the clock gate {gate.lstrip(chr(92))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
