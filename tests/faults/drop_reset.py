#!/usr/bin/env python3
"""Deliberate test bug: ties off the core reset at the data input of one flop, in place."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
from scan_shift import CheckError, Netlist  # noqa: E402

BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"(SDF|DFF|ICG|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
OUTPUTS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}


def instance_of(netlist, register):
    for name in netlist.instances:
        if name.lstrip("\\").split("$")[0] == register:
            return name
    raise CheckError(f"no flop of the register bit {register}")


# Nets of the reset tree, each with whether it is inverted against the reset
def reset_tree(netlist, loads, driver):
    pins = netlist.instances.get(driver)
    if pins is None or "Y" not in pins[1]:
        raise CheckError(f"no reset driver {driver}")
    root = netlist.find(pins[1]["Y"][0])
    tree = {root: False}
    pending = [root]
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, []):
            master, connections = netlist.instances[instance]
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.find(connections["Y"][0])
                if output not in tree:
                    tree[output] = tree[net] ^ bool(INVERTER.match(master))
                    pending.append(output)
    return tree


# The first gate in the data cone of the flop that takes the reset, with its pin
def reset_gate(netlist, flop, tree):
    drivers = {}
    for instance, (master, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if pin in OUTPUTS:
                for bit in bits:
                    drivers[netlist.find(bit)] = instance
    pending = [netlist.find(netlist.instances[flop][1]["D"][0])]
    seen = set()
    while pending:
        net = pending.pop(0)
        instance = drivers.get(net)
        if instance is None or instance in seen or net in tree:
            continue
        seen.add(instance)
        master, pins = netlist.instances[instance]
        if SEQUENTIAL.match(master):
            continue
        for pin, bits in sorted(pins.items()):
            if pin not in OUTPUTS and netlist.find(bits[0]) in tree:
                return instance, pin, tree[netlist.find(bits[0])]
        pending += [netlist.find(bits[0]) for pin, bits in sorted(pins.items()) if pin not in OUTPUTS]
    raise CheckError(f"no gate in the data cone of {flop} takes the reset")


def main():
    parser = argparse.ArgumentParser(description="Tie off the core reset at the data input of one flop, in place.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--register", default="u_credits.credit[0][3]", help="RTL register bit of the flop")
    parser.add_argument("--reset-driver", default="\\u_reset_sync.u_bypass.u_select")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        loads = {}
        for instance, (master, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    loads.setdefault(netlist.find(bit), []).append((instance, pin))
        flop = instance_of(netlist, arguments.register)
        tree = reset_tree(netlist, loads, arguments.reset_driver)
        gate, pin, inverted = reset_gate(netlist, flop, tree)

        lines = arguments.netlist.read_text().splitlines(keepends=True)
        start = re.compile(r"^\s*\w+\s+" + re.escape(gate) + r"\s*\(")
        first = next((k for k, line in enumerate(lines) if start.match(line)), None)
        if first is None:
            raise CheckError(f"{gate} not found in the netlist text")
        last = first
        while not lines[last].rstrip().endswith(");"):
            last += 1
        connection = re.compile(r"\." + pin + r"\(([^()]*)\)")
        index = next((k for k in range(first, last + 1) if connection.search(lines[k])), None)
        if index is None:
            raise CheckError(f"{gate} has no {pin} connection on a line of its own")
    except CheckError as error:
        print(f"drop reset: {error}")
        return 2

    # The reset is high active at the tree's root, so an inverted branch idles high.
    constant = "1'b1" if inverted else "1'b0"
    found = connection.search(lines[index])
    lines[index] = lines[index][:found.start(1)] + constant + lines[index][found.end(1):]
    arguments.netlist.write_text("".join(lines))
    print(f"drop reset: {gate.lstrip(chr(92))} pin {pin} ({found.group(1).strip()}) tied to {constant}, "
          f"so {flop.lstrip(chr(92))} no longer resets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
