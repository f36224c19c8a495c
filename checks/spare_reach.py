#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

SPARE = re.compile(r"^spare_(g\d\d)_(\w+)$")
FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(SDF|DFF)")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Cells of a group by kind, as the spare script names and sizes them
SPARE_MASTERS = {
    "dff0": "SDFHx1", "dff1": "SDFHx1", "dff2": "SDFHx1",
    "nand2_0": "NAND2x1", "nand2_1": "NAND2x1", "nor2_0": "NOR2x1", "nor2_1": "NOR2x1",
    "and2": "AND2x2", "or2": "OR2x2", "inv0": "INVx1", "inv1": "INVx1",
    "ao22": "AO22x1", "oa22": "OA22x2", "xor2": "XOR2x1", "buf2": "BUFx2", "buf4": "BUFx4", "hold": "HB1xp67",
}
GROUP_MASTERS = {"tielo": "TIELOx1", "tiehi": "TIEHIx1", "se": "BUFx2"}
COMMON_KINDS = set(SPARE_MASTERS) - {"dff2"}
APB_ONLY_KIND = "dff2"
FLOP_KINDS = {"dff0", "dff1", "dff2"}

ANCHORS = (
    ("APB and class enable", re.compile(r"^u_apb\.class_enable|^u_apb\.u_class_en_sync\.")),
    ("decode-lane registers", re.compile(r"^u_lane_input\.(ready[01]_reg|lane_valid|lane[01]_entry|lane[01]_warp)")),
    ("issue-lane registers", re.compile(r"^u_issue\.(issue_valid|iss[01]_tag|iss[01]_warp)")),
)
REACH_BIN_UM = 5.0
LISTED = 10


class CheckError(Exception):
    pass


def read_file(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF MACROS
# Class, size and pins (direction, use) of every macro
def read_lef(paths):
    macros = {}
    for path in paths:
        name, kind, size, pins, pin = None, None, None, {}, None
        for number, line in enumerate(read_file(path).splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name, kind, size, pins, pin = words[1], None, None, {}, None
            elif not name:
                continue
            elif words[0] == "CLASS" and pin is None:
                kind = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: unparsed SIZE line")
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = ["INPUT", "SIGNAL"]
            elif pin and words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif pin and words[0] == "USE":
                pins[pin][1] = words[1]
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:] == [name]:
                if kind is None or size is None:
                    raise CheckError(f"{path}: macro {name} has no CLASS or SIZE")
                macros[name] = (kind, size, {pin: tuple(value) for pin, value in pins.items()})
                name = None
    if not macros:
        raise CheckError("no macros in the LEF files")
    return macros


# DEF
def section(text, path, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, flags=re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    text = read_file(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS DISTANCE line")
    units = int(units.group(1))

    count, body = section(text, path, "COMPONENTS")
    components = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component {' '.join(words)[:60]!r}")
        name, master, place = plain(words[1]), words[2], None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                shape = words[index + 1:index + 6]
                if (len(shape) < 5 or shape[0] != "(" or shape[3] != ")" or shape[4] not in ORIENTATIONS
                        or not re.fullmatch(r"-?\d+", shape[1]) or not re.fullmatch(r"-?\d+", shape[2])):
                    raise CheckError(f"{path}: unparsed placement of {name}")
                place = (int(shape[1]) / units, int(shape[2]) / units)
        if name in components:
            raise CheckError(f"{path}: instance {name} is listed twice")
        components[name] = (master, place)
    if len(components) != count:
        raise CheckError(f"{path} declares {count} components and lists {len(components)}")

    count, body = section(text, path, "NETS")
    nets = {}
    pin_net = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        head = statement.split("+", 1)[0]
        words = head.split()
        if words[0] != "-" or len(words) < 2:
            raise CheckError(f"{path}: unparsed net {' '.join(words)[:60]!r}")
        name = plain(words[1])
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if re.sub(r"\(\s*\S+\s+\S+\s*\)", " ", " ".join(words[2:])).strip():
            raise CheckError(f"{path}: unparsed connection in net {name}")
        nets[name] = [(plain(instance), pin) for instance, pin in connections]
        for instance, pin in nets[name]:
            pin_net[(instance, pin)] = name
    if len(nets) != count:
        raise CheckError(f"{path} declares {count} nets and lists {len(nets)}")
    return units, components, nets, pin_net


def flavour_of(master):
    match = FLAVOUR.match(master)
    return match.groups() if match else (master, None)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(place, size):
    return (place[0] + size[0] / 2, place[1] + size[1] / 2)


def nearest(point, centres):
    return min((manhattan(point, where), group) for group, where in centres.items())


# GROUPS
def collect_groups(components, macros, failures):
    groups = collections.defaultdict(dict)
    infrastructure = collections.defaultdict(dict)
    for name, (master, place) in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        group, kind = match.groups()
        if kind in SPARE_MASTERS:
            groups[group][kind] = name
        elif kind in GROUP_MASTERS:
            infrastructure[group][kind] = name
        else:
            failures.append(f"groups: {name} is of no known spare kind")
            continue
        expected = SPARE_MASTERS.get(kind) or GROUP_MASTERS[kind]
        if flavour_of(master)[0] != expected:
            failures.append(f"groups: {name} is a {master}, the kind {kind} is a {expected}")
        if place is None:
            failures.append(f"groups: {name} is not placed")
    for group in infrastructure:
        if group not in groups:
            failures.append(f"groups: {group} has group cells but no spares")
    return groups, infrastructure


def group_boxes(groups, components, macros):
    boxes = {}
    for group, members in groups.items():
        corners = []
        for name in members.values():
            master, place = components[name]
            if place is None:
                continue
            width, height = macros[master][1]
            corners.append((place[0], place[1], place[0] + width, place[1] + height))
        if corners:
            boxes[group] = (min(c[0] for c in corners), min(c[1] for c in corners),
                            max(c[2] for c in corners), max(c[3] for c in corners))
    return boxes


def report_groups(groups, infrastructure, components, boxes, failures):
    holders = [group for group, members in groups.items() if APB_ONLY_KIND in members]
    if len(holders) != 1:
        failures.append(f"groups: {len(holders)} groups hold {APB_ONLY_KIND}, exactly one must")

    print(f"{'group':6s} {'centre x':>9s} {'y':>7s} {'box um':>12s} {'cells':>5s}  {'R':>3s} {'L':>3s} {'SL':>3s}  kinds")
    for group in sorted(groups):
        members = groups[group]
        missing = sorted(COMMON_KINDS - set(members))
        if missing:
            failures.append(f"groups: {group} lacks {' '.join(missing)}")
        for kind in GROUP_MASTERS:
            if kind not in infrastructure[group]:
                failures.append(f"groups: {group} has no {kind} cell of its own")
        flavours = collections.Counter(flavour_of(components[name][0])[1] for name in members.values())
        families = collections.Counter(flavour_of(components[name][0])[0].split("x")[0] for name in members.values())
        mix = " ".join(f"{family}:{count}" if count > 1 else family for family, count in sorted(families.items()))
        if group not in boxes:
            print(f"{group:6s} unplaced")
            continue
        x1, y1, x2, y2 = boxes[group]
        size = f"{x2 - x1:.2f}x{y2 - y1:.2f}"
        print(f"{group:6s} {(x1 + x2) / 2:9.2f} {(y1 + y2) / 2:7.2f} {size:>12s} {len(members):5d}  "
              f"{flavours['R']:3d} {flavours['L']:3d} {flavours['SL']:3d}  {mix}")
    return holders


# REACH
def logic_cells(components, macros):
    cells = []
    for name, (master, place) in components.items():
        if master not in macros:
            raise CheckError(f"no LEF macro {master} (instance {name})")
        kind = macros[master][0]
        if kind != "CORE" or SPARE.match(name):
            continue
        if place is None:
            raise CheckError(f"logic cell {name} is not placed")
        cells.append((name, master, centre(place, macros[master][1])))
    if not cells:
        raise CheckError("the DEF holds no logic cells")
    return cells


def check_reach(cells, centres, limit, failures):
    distances = sorted((nearest(where, centres) + (name,) for name, master, where in cells), reverse=True)
    worst, group, name = distances[0]
    print(f"reach: {len(cells)} logic cells, worst {name} at {worst:.2f} um from {group}, limit {limit:g} um")
    values = sorted(distance for distance, *_ in distances)
    for share in (0.5, 0.9, 0.99):
        print(f"  {100 * share:4.0f}% of cells within {values[min(len(values) - 1, int(share * len(values)))]:.2f} um")
    bins = collections.Counter(int(value // REACH_BIN_UM) for value in values)
    below = 0
    for index in range(max(bins) + 1):
        below += bins[index]
        print(f"  {index * REACH_BIN_UM:5.1f} to {(index + 1) * REACH_BIN_UM:5.1f} um {bins[index]:7d}  "
              f"{100 * below / len(values):6.2f}% cumulative")
    over = [(distance, group, name) for distance, group, name in distances if distance > limit]
    if over:
        failures.append(f"reach: {len(over)} logic cells lie beyond {limit:g} um of every group")
        for distance, group, name in over[:LISTED]:
            print(f"  beyond: {name} {distance:.2f} um from {group}")


# ANCHORS
def check_anchors(components, macros, centres, holders, limit, failures):
    for label, pattern in ANCHORS:
        places = [centre(place, macros[master][1]) for name, (master, place) in components.items()
                  if pattern.match(name) and FLOP.match(master) and place is not None]
        if not places:
            raise CheckError(f"no flop of the {label} is placed")
        point = (sum(x for x, y in places) / len(places), sum(y for x, y in places) / len(places))
        distance, group = nearest(point, centres)
        verdict = "ok" if distance <= limit else "MISS"
        print(f"anchor: {label}, {len(places)} flops, centroid ({point[0]:.2f}, {point[1]:.2f}), "
              f"nearest {group} at {distance:.2f} um, limit {limit:g} um, {verdict}")
        if distance > limit:
            failures.append(f"anchor: the {label} lie {distance:.2f} um from the nearest group")
        if label.startswith("APB") and len(holders) == 1:
            apart = manhattan(point, centres[holders[0]])
            print(f"anchor: {holders[0]} holds {APB_ONLY_KIND}, {apart:.2f} um from the {label}")
            if apart > limit:
                failures.append(f"anchor: {holders[0]} holds {APB_ONLY_KIND} but lies {apart:.2f} um from the {label}")


# CONNECTIONS
def driver(net, nets, components, macros):
    for instance, pin in nets.get(net, []):
        if instance == "PIN":
            return instance, pin
        master = components.get(instance, (None,))[0]
        if master in macros and macros[master][2].get(pin, ("INPUT",))[0] == "OUTPUT":
            return instance, pin
    return None


def traces_to_port(net, port, nets, pin_net, components, macros):
    for _ in range(64):
        found = driver(net, nets, components, macros)
        if found is None:
            return False
        instance, pin = found
        if instance == "PIN":
            return pin == port
        master = components[instance][0]
        if not TREE_CELL.match(master) or SPARE.match(instance):
            return False
        net = pin_net.get((instance, "A"))
        if net is None:
            return False
    return False


def check_connections(groups, infrastructure, components, macros, nets, pin_net, scan_enable, failures):
    problems = []
    checked = 0
    for group in sorted(groups):
        cells = infrastructure[group]
        tie_low = pin_net.get((cells.get("tielo"), "L"))
        enable = pin_net.get((cells.get("se"), "Y"))
        if tie_low is None:
            problems.append(f"{group}: the tie-low cell drives no net")
        if enable is None:
            problems.append(f"{group}: the scan-enable buffer drives no net")
        elif not traces_to_port(pin_net.get((cells["se"], "A")), scan_enable, nets, pin_net, components, macros):
            problems.append(f"{group}: the scan-enable buffer's input does not come from the {scan_enable} tree")
        ties = {tie_low, pin_net.get((cells.get("tiehi"), "H"))} - {None}

        for kind, name in sorted(groups[group].items()):
            master = components[name][0]
            for pin, (direction, use) in sorted(macros[master][2].items()):
                if use in ("POWER", "GROUND"):
                    continue
                checked += 1
                net = pin_net.get((name, pin))
                if kind in FLOP_KINDS and pin == "QN":
                    if net is None or len(nets[net]) < 2:
                        problems.append(f"{name} QN drives no scan input")
                elif direction == "OUTPUT":
                    if net is not None:
                        problems.append(f"{name} {pin} drives net {net}")
                elif kind in FLOP_KINDS and pin == "SE":
                    if net is None or net != enable:
                        problems.append(f"{name} SE is on {net}, not on the group's scan-enable net")
                elif kind in FLOP_KINDS and pin in ("SI", "CLK"):
                    if net is None or net in ties:
                        problems.append(f"{name} {pin} is on {net}")
                elif net is None or net != tie_low:
                    problems.append(f"{name} {pin} is on {net}, not on the tie-low net of {group}")
    print(f"connections: {checked} spare pins checked, {len(problems)} wrong")
    for problem in problems[:LISTED]:
        print(f"  {problem}")
    if problems:
        failures.append(f"connections: {len(problems)} spare pins are wrongly connected, first: {problems[0]}")


# COUNTS
def report_counts(groups, infrastructure, components, macros):
    by_kind = collections.defaultdict(collections.Counter)
    for members in groups.values():
        for kind, name in members.items():
            by_kind[kind][flavour_of(components[name][0])[1]] += 1
    print(f"{'kind':8s} {'R':>4s} {'L':>4s} {'SL':>4s} {'all':>5s}")
    for kind in sorted(by_kind):
        counts = by_kind[kind]
        print(f"{kind:8s} {counts['R']:4d} {counts['L']:4d} {counts['SL']:4d} {sum(counts.values()):5d}")
    spares = sum(len(members) for members in groups.values())
    group_cells = spares + sum(len(members) for members in infrastructure.values())
    physical = sum(1 for master, place in components.values() if macros[master][0] in ("CORE SPACER", "CORE WELLTAP"))
    total = len(components)
    print(f"spares: {spares} spare cells, {group_cells} with the tie and scan-enable cells")
    print(f"spares: {100 * spares / (total - physical):.2f}% of {total - physical} instances without fill and taps "
          f"({100 * group_cells / (total - physical):.2f}% with group cells), "
          f"{100 * spares / total:.2f}% of all {total} instances")


def main():
    parser = argparse.ArgumentParser(description="Spare-cell groups of a DEF: their mix, connections and reach.")
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--reach", type=float, default=25.0, help="largest distance of a logic cell to a group, um")
    parser.add_argument("--anchor", type=float, default=10.0, help="largest distance of a register set to a group, um")
    parser.add_argument("--scan-enable", default="scan_en", help="port at the root of the scan-enable tree")
    arguments = parser.parse_args()

    failures = []
    try:
        macros = read_lef(arguments.lef)
        units, components, nets, pin_net = read_def(arguments.design)
        for name, (master, place) in components.items():
            if master not in macros:
                raise CheckError(f"no LEF macro {master} (instance {name})")
        print(f"design: {arguments.design}, {len(components)} instances, {len(nets)} nets")
        groups, infrastructure = collect_groups(components, macros, failures)
        if not groups:
            raise CheckError("no spare groups found")
        boxes = group_boxes(groups, components, macros)
        if not boxes:
            raise CheckError("no spare group is placed")
        centres = {group: ((x1 + x2) / 2, (y1 + y2) / 2) for group, (x1, y1, x2, y2) in boxes.items()}
        print(f"groups: {len(groups)}")
        holders = report_groups(groups, infrastructure, components, boxes, failures)
        check_reach(logic_cells(components, macros), centres, arguments.reach, failures)
        check_anchors(components, macros, centres, holders, arguments.anchor, failures)
        check_connections(groups, infrastructure, components, macros, nets, pin_net, arguments.scan_enable, failures)
        report_counts(groups, infrastructure, components, macros)
    except CheckError as error:
        print(f"spare reach: cannot run, {error}, FAIL")
        return 2

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"spare reach: {verdict}, {len(groups)} groups, {len(failures)} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
