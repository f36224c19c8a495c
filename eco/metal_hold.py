#!/usr/bin/env python3
"""Routing DEF for a metal-only change, and the splice of its result.

hold: every net but the changed ones moves to SPECIALNETS with its wiring as special
wires, so that the router treats it as a fixed obstacle and routes the changed nets
alone.

splice: the changed nets' wiring is taken from the routed copy into the edited DEF,
whose other nets keep their wiring byte for byte.
"""
import argparse
import re
import sys

ENTRY_END = re.compile(r" ;\n")


class DefError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise DefError(f"no {name} section")
    return match


def entries(body):
    items = [item + " ;\n" for item in body.split(" ;\n") if item.strip()]
    if body.strip() and not body.rstrip().endswith(";"):
        raise DefError("a net entry does not end with ;")
    names = []
    for item in items:
        match = re.match(r"\s*- (\S+)", item)
        if not match:
            raise DefError(f"unparsed net entry {item[:60]!r}")
        names.append(match.group(1))
    return list(zip(names, items))


def layer_widths(lef_path):
    widths = {}
    text = open(lef_path).read()
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        if re.search(r"TYPE ROUTING", body):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
    return widths


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def special_wiring(routing, widths, units, vias):
    """Regular wiring statements as special ones with the same metal."""
    statements = re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + routing.strip())
    lines = []
    for statement in statements:
        if not statement.strip():
            continue
        words = tokens(statement)
        layer = words.pop(0)
        if layer not in widths:
            raise DefError(f"unknown routing layer {layer}")
        while words and words[0] in ("TAPER",):
            words.pop(0)
        if words and words[0] == "TAPERRULE":
            del words[:2]
        width = round(widths[layer] * units)
        points = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
                x, y, _ = points[-1]
                x1, y1, x2, y2 = x + dx1, y + dy1, x + dx2, y + dy2
                # A special wire's width must be even, so an odd patch grows by one unit.
                if x2 - x1 >= y2 - y1:
                    span = y2 - y1 + (y2 - y1) % 2
                    middle = y1 + span // 2
                    lines.append(f"{layer} {span} ( {x1} {middle} ) ( {x2} {middle} )")
                else:
                    span = x2 - x1 + (x2 - x1) % 2
                    middle = x1 + span // 2
                    lines.append(f"{layer} {span} ( {middle} {y1} ) ( {middle} {y2} )")
                index = close + 1
            elif word in vias:
                x, y, _ = points[-1]
                lines.append(f"{layer} 0 ( {x} {y} ) {word}")
                index += 1
            else:
                raise DefError(f"unparsed wiring word {word!r} in {statement[:80]!r}")
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if y1 == y2:
                low, high = sorted(((x1, e1), (x2, e2)))
                lines.append(f"{layer} {width} ( {low[0] - low[1]} {y1} ) ( {high[0] + high[1]} {y1} )")
            elif x1 == x2:
                low, high = sorted(((y1, e1), (y2, e2)))
                lines.append(f"{layer} {width} ( {x1} {low[0] - low[1]} ) ( {x1} {high[0] + high[1]} )")
            else:
                raise DefError(f"diagonal segment in {statement[:80]!r}")
    return lines


def hold(args):
    text = open(args.def_in).read()
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    widths = layer_widths(args.tech_lef)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    vias = set(re.findall(r"^\s*- (\S+)", section(text, "VIAS").group(2), re.M))
    for lef in [args.tech_lef] + args.lef:
        vias |= set(re.findall(r"^VIA (\S+)", open(lef).read(), re.M))

    nets_match = section(text, "NETS")
    kept = []
    held = []
    found = set()
    for name, item in entries(nets_match.group(2)):
        if name in changed:
            kept.append(item)
            found.add(name)
            continue
        head, _, routing = item.partition("+ ROUTED")
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
        if routing:
            wiring = special_wiring("+ ROUTED" + routing.rstrip().rstrip(";"), widths, units, vias)
            body = "\n      ".join(("+ ROUTED " if number == 0 else "NEW ") + line for number, line in enumerate(wiring))
            held.append(f"{head}\n      {body} ;\n")
        else:
            held.append(head.rstrip().rstrip(";").rstrip() + " ;\n")
    missing = changed - found
    if missing:
        raise DefError(f"changed nets not in the DEF: {sorted(missing)[:5]}")

    special_match = section(text, "SPECIALNETS")
    special_count = int(special_match.group(1)) + len(held)
    special = f"SPECIALNETS {special_count} ;\n{special_match.group(2)}{''.join(held)}END SPECIALNETS\n"
    nets = f"NETS {len(kept)} ;\n{''.join(kept)}END NETS\n"
    text = text[:nets_match.start()] + nets + text[nets_match.end():]
    special_match = section(text, "SPECIALNETS")
    text = text[:special_match.start()] + special + text[special_match.end():]
    open(args.def_out, "w").write(text)
    print(f"metal hold: {len(held)} nets held as special wiring, {len(kept)} left to route")


def splice(args):
    text = open(args.def_in).read()
    routed = dict(entries(section(open(args.routed).read(), "NETS").group(2)))
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    nets_match = section(text, "NETS")
    items = entries(nets_match.group(2))
    spliced = 0
    out = []
    for name, item in items:
        if name in changed:
            if name not in routed:
                raise DefError(f"{name} is not in the routed DEF")
            new_head = [word for word in routed[name].partition("+ ROUTED")[0].split() if word != ";"]
            old_head = [word for word in item.partition("+ ROUTED")[0].split() if word != ";"]
            if sorted(new_head) != sorted(old_head):
                raise DefError(f"{name} has other pins in the routed DEF")
            if "+ ROUTED" not in routed[name]:
                raise DefError(f"{name} was not routed")
            item = routed[name]
            spliced += 1
        out.append(item)
    if spliced != len(changed):
        raise DefError(f"{spliced} of {len(changed)} changed nets spliced")
    nets = f"NETS {len(out)} ;\n{''.join(out)}END NETS\n"
    open(args.def_out, "w").write(text[:nets_match.start()] + nets + text[nets_match.end():])
    print(f"metal splice: {spliced} changed nets spliced, {len(out) - spliced} nets kept as they were")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    held = sub.add_parser("hold")
    held.add_argument("def_in")
    held.add_argument("def_out")
    held.add_argument("--changed", required=True)
    held.add_argument("--tech-lef", required=True)
    held.add_argument("--lef", action="append", default=[])
    spliced = sub.add_parser("splice")
    spliced.add_argument("def_in")
    spliced.add_argument("routed")
    spliced.add_argument("def_out")
    spliced.add_argument("--changed", required=True)
    args = parser.parse_args()
    try:
        hold(args) if args.step == "hold" else splice(args)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"metal {args.step}: cannot run: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
