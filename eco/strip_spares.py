#!/usr/bin/env python3
"""Copy of a netlist without its unused spares, for the equivalence proof.

An unused spare gate drives no net, and an unused spare flop has D on its group's
tie-low net and QN on the scan chain only. Both are taken out, and each chain is
closed over a removed flop by giving its successor the flop's SI net. Nothing that
the functional mode reads changes: the proof holds scan_en at 0. A used spare flop
can take the name of the RTL register that it holds (--rename), so that the checker
pairs it by name.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
SPARE = re.compile(r"^spare_g\d+_(\w+)$")
OUTPUTS = {"Y", "QN"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--rename", action="append", default=[], metavar="SPARE=REGISTER")
    args = parser.parse_args()
    renames = dict(item.split("=", 1) for item in args.rename)
    text = open(args.netlist).read()

    instances = []
    loads = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((match, name, pins))
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))

    removed = {}
    bypass = {}
    for match, name, pins in instances:
        kind = SPARE.match(name)
        if not kind or kind.group(1) in ("tielo", "tiehi", "se"):
            continue
        if "QN" in pins:
            low = name.rsplit("_", 1)[0] + "_low"
            if pins.get("D") != low:
                continue
            # The chain may pass a hold buffer on its way to the next SI.
            if any(pin != "SI" and not (pin == "A" and re.match(r"(spare_|eco_|eco2_)?hold\d*", load))
                   for load, pin in loads.get(pins["QN"], [])):
                continue
            bypass[pins["QN"]] = pins["SI"]
            removed[name] = match
        elif "Y" not in pins or not loads.get(pins["Y"]):
            removed[name] = match
    if not removed:
        print("strip spares: cannot run: no unused spare found")
        sys.exit(2)

    # A chain of removed flops closes over all of them.
    def source(net):
        while net in bypass:
            net = bypass[net]
        return net

    def spelled(net):
        return net + " " if net.startswith("\\") else net

    pieces = []
    position = 0
    for match, name, pins in instances:
        pieces.append(text[position:match.start()])
        position = match.end()
        if name in removed:
            continue
        body = match.group(0)
        if name in renames:
            if name in removed:
                print(f"strip spares: cannot run: {name} is unused and cannot be renamed")
                sys.exit(2)
            body = body.replace(match.group(2), "\\" + renames.pop(name) + " ", 1)
        if any(net in bypass for pin, net in pins.items() if pin in ("SI", "A")):
            body = PIN.sub(lambda found: f".{found.group(1)}({spelled(source(found.group(2).strip()))})"
                           if found.group(1) in ("SI", "A") and found.group(2).strip() in bypass else found.group(0), body)
        pieces.append(body)
    pieces.append(text[position:])
    if renames:
        print(f"strip spares: cannot run: no instance {', '.join(renames)}")
        sys.exit(2)
    open(args.out, "w").write("".join(pieces))
    flops = sum(1 for match in removed.values() if "QN" in match.group(3))
    print(f"strip spares: {len(removed)} unused spares taken out ({flops} flops), {len(bypass)} chain links closed")


if __name__ == "__main__":
    main()
