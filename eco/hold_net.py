#!/usr/bin/env python3
import argparse
import re
import sys


# A connection of one pin inside an instance statement: .PIN(NET)
def pin_pattern(pin):
    return re.compile(r"\.(" + re.escape(pin) + r")\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def instance_statement(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        raise SystemExit(f"hold net: no instance {name}")
    end = text.find(");", start)
    return start, end


# Loads of the net on INSTANCE/PIN are tied to VALUE, and the driver keeps the net.
def hold(text, instance, pin, value):
    start, end = instance_statement(text, instance)
    found = pin_pattern(pin).search(text, start, end)
    if not found:
        raise SystemExit(f"hold net: {instance} has no pin {pin}")
    net = found.group(2).strip()
    use = re.compile(r"\.(\w+)\(\s*" + re.escape(net) + (r"\s" if net.startswith("\\") else r"\b") + r"\s*\)")
    count = 0
    pieces = []
    position = 0
    for match in use.finditer(text):
        if start <= match.start() < end:
            continue
        pieces.append(text[position:match.start()])
        pieces.append(f".{match.group(1)}({value})")
        position = match.end()
        count += 1
    pieces.append(text[position:])
    if count == 0:
        raise SystemExit(f"hold net: {net} on {instance}/{pin} has no load")
    print(f"hold net: {net} on {instance}/{pin}, {count} loads tied to {value}", file=sys.stderr)
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description="Tie every load of an instance pin's net to a constant.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--tie", action="append", required=True, metavar="INSTANCE:PIN:VALUE")
    arguments = parser.parse_args()
    with open(arguments.netlist) as stream:
        text = stream.read()
    for item in arguments.tie:
        instance, pin, value = item.rsplit(":", 2)
        if value not in ("1'b0", "1'b1"):
            raise SystemExit(f"hold net: {value} is not 1'b0 or 1'b1")
        text = hold(text, instance, pin, value)
    with open(arguments.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
