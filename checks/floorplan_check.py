#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import subprocess
import sys

SETTINGS = pathlib.Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
STRAP_MIN_LENGTH_UM = 1.0  # shorter supply wires are the pads of via stacks
SCAN_PATH_MASTERS = re.compile(r"^(BUF|INV|CKINV|HB)")  # single input A, output Y


def read_settings(path):
    script = f"source {{{path}}}\n" + r"""
foreach name [lsort [info globals]] {
  if {![array exists ::$name] && $name ni {argv argv0 argc tcl_interactive tcl_library tcl_patchLevel tcl_version auto_path errorCode errorInfo tcl_pkgPath}} {
    puts "$name\t[set ::$name]"
  }
}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(value):
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", value)]


# Sizes of the cells and sites, and the fill and decap masters, in LEF files
def read_lef_sizes(paths):
    sizes = {}
    spacers = set()
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:3] == ["CLASS", "CORE", "SPACER"] and name:
                spacers.add(name)
    return sizes, spacers


def statements(text):
    return [s.strip() for s in text.split(";") if s.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


class Def:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.units for v in die]

        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        self.rows = []
        for x, y, orient, count_x, count_y, step_x, step_y in rows:
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count_x) * int(step_x) / self.units))

        self.components = {}
        for entry in statements(section(text, "COMPONENTS")):
            match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient, status)
            else:
                name, master = entry.split()[1:3]
                self.components[name] = (master, None, None, None, "UNPLACED")

        self.pins = {}
        for entry in statements(section(text, "PINS")):
            name = entry.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if layer and place:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.units, int(place.group(2)) / self.units)
            else:
                self.pins[name] = (None, None, None)

        self.blockages = []
        for entry in statements(section(text, "BLOCKAGES")):
            match = re.search(r"PLACEMENT(?: \+ PARTIAL (\S+))?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if match:
                density = float(match.group(1)) if match.group(1) else 0.0
                box = [int(v) / self.units for v in match.groups()[1:]]
                self.blockages.append((density, box))

        self.regions = {}
        for entry in statements(section(text, "REGIONS")):
            words = entry.split()
            box = [int(v) / self.units for v in re.findall(r"-?\d+", " ".join(words[2:]))[:4]]
            self.regions[words[1]] = box

        self.special_wires = []
        for entry in statements(section(text, "SPECIALNETS")):
            net = entry.split()[1]
            for layer, width, shape, points in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) ((?:\( [-\d* ]+ \) ?)+)", entry):
                coords = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
                if len(coords) >= 2 and int(width) > 0:
                    self.special_wires.append((net, layer, shape, coords))

        self.groups = {}
        for entry in statements(section(text, "GROUPS")):
            words = entry.split("+")[0].split()
            self.groups[words[1]] = words[2:]

        self.nets = {}
        for entry in statements(section(text, "NETS")):
            name = entry.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])


def check_outline(layout, sizes, settings, failures, figures):
    left = min(x for x, y, width in layout.rows)
    bottom = min(y for x, y, width in layout.rows)
    right = max(x + width for x, y, width in layout.rows)
    top = max(y for x, y, width in layout.rows) + sizes[settings["site_name"]][1]
    width, height = right - left, top - bottom
    figures["die_um"] = f"{layout.die[2] - layout.die[0]:.3f} x {layout.die[3] - layout.die[1]:.3f}"
    figures["core_um"] = f"{width:.3f} x {height:.3f}"
    aspect = width / height
    target = float(settings["aspect_ratio"])
    if abs(aspect / target - 1) > 0.02:
        failures.append(f"outline: core width over height {aspect:.3f}, target {target}")
    if settings["core_rows"]:
        site_width, row_height = sizes[settings["site_name"]]
        fixed = (int(settings["core_sites"]) * site_width, int(settings["core_rows"]) * row_height)
        if abs(width - fixed[0]) > 0.001 or abs(height - fixed[1]) > 0.001:
            failures.append(f"outline: core {width:.3f} x {height:.3f} um, settings fix {fixed[0]:.3f} x {fixed[1]:.3f}")
    margin = float(settings["core_margin"])
    for edge, value in (("west", left - layout.die[0]), ("south", bottom - layout.die[1]),
                        ("east", layout.die[2] - right), ("north", layout.die[3] - top)):
        if abs(value - margin) > 0.001:
            failures.append(f"outline: {edge} core margin {value:.3f} um, settings give {margin}")
    return (left, bottom, right, top)


def area_after_scan(master, sizes, twins):
    for plain, scan in twins:
        match = re.match(rf"^{plain}(x\d+_.*)$", master)
        if match:
            master = scan + match.group(1)
    width, height = sizes[master]
    return width * height


def check_utilization(layout, floorplan, core, sizes, spacers, settings, failures, figures):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    words = tcl_list(settings["scan_twins"])
    twins = list(zip(words[0::2], words[1::2]))

    start = sum(area_after_scan(master, sizes, twins) for master, *_ in floorplan.components.values())
    figures["starting_utilization_pct"] = f"{100 * start / core_area:.1f}"
    if settings["utilization_ceiling"]:
        ceiling = float(settings["utilization_ceiling"])
        if start / core_area > ceiling:
            failures.append(f"utilization: {100 * start / core_area:.1f}% at the floorplan, ceiling {100 * ceiling:.0f}%")
    else:
        target = float(settings["target_utilization"])
        if abs(start / core_area - target) > 0.01:
            failures.append(f"utilization: {100 * start / core_area:.1f}% at the floorplan, target {100 * target:.0f}%")

    placed = sum(sizes[master][0] * sizes[master][1] for master, *_ in layout.components.values() if master not in spacers)
    limit = float(settings["placed_utilization_limit"])
    figures["placed_utilization_pct"] = f"{100 * placed / core_area:.1f}"
    if placed / core_area > limit:
        failures.append(f"utilization: {100 * placed / core_area:.1f}% placed, limit {100 * limit:.0f}%")


def macro_boxes(layout, sizes, settings):
    boxes = {}
    for name, (master, x, y, orient, status) in layout.components.items():
        if master == settings["macro_master"]:
            width, height = sizes[master]
            boxes[name] = (x, y, x + width, y + height, orient, status)
    return boxes


# Boxes that share more than an edge, to the nearest nanometre
def overlaps(a, b):
    return a[0] < b[2] - 1e-4 and b[0] < a[2] - 1e-4 and a[1] < b[3] - 1e-4 and b[1] < a[3] - 1e-4


def check_macros(layout, sizes, core, settings, failures, figures):
    boxes = macro_boxes(layout, sizes, settings)
    if len(boxes) != int(settings["macro_count"]):
        failures.append(f"macros: {len(boxes)} found, {settings['macro_count']} expected")
    pattern = re.compile(settings["macro_index_pattern"])
    groups = {}
    for name, (x1, y1, x2, y2, orient, status) in boxes.items():
        match = pattern.search(name)
        if not match:
            failures.append(f"macros: {name} has no slice, copy and bank in its name")
            continue
        slice_index, copy, bank = (int(v) for v in match.groups())
        expected = "FN" if bank == 0 else "N"
        if orient != expected:
            failures.append(f"macros: {name} is {orient}, bank {bank} must be {expected}")
        if status not in ("FIXED", "FIRM"):
            failures.append(f"macros: {name} is {status}")
        if x1 < core[0] or y1 < core[1] or x2 > core[2] or y2 > core[3]:
            failures.append(f"macros: {name} lies outside the core")
        groups.setdefault(slice_index, []).append((x1, copy, bank, y1))
    for a in boxes:
        for b in boxes:
            if a < b and overlaps(boxes[a], boxes[b]):
                failures.append(f"macros: {a} overlaps {b}")

    # Slice groups west to east, each [even odd] for copy 0 then copy 1
    slice_order = [int(v) for v in tcl_list(settings["slice_order"])]
    order = sorted(groups, key=lambda index: min(m[0] for m in groups[index]))
    if order != slice_order:
        failures.append(f"macros: slice groups west to east are {order}, the plan has {slice_order}")
    for index, members in groups.items():
        sequence = [(copy, bank) for x, copy, bank, y in sorted(members)]
        if sequence != [(0, 0), (0, 1), (1, 0), (1, 1)]:
            failures.append(f"macros: slice {index} runs {sequence} west to east")
    rows = {round(y, 3) for members in groups.values() for *_, y in members}
    offset = float(settings["macro_band_offset"])
    grid = float(settings["macro_y_grid"])
    for y in rows:
        if abs(y - core[1] - offset) > grid / 2 + 0.001:
            failures.append(f"macros: band {y - core[1]:.2f} um above the core's edge, plan {offset}")
    figures["macro_band_um"] = ", ".join(f"{y:.3f}" for y in sorted(rows))
    return boxes


def check_channel_blockages(layout, sizes, strips, settings, failures):
    hard = [box for density, box in layout.blockages if density == 0]
    for label, strip in strips:
        if not any(box[0] <= strip[0] + 0.001 and box[2] >= strip[2] - 0.001
                   and box[1] <= strip[1] + 0.001 and box[3] >= strip[3] - 0.001 for box in hard):
            failures.append(f"keep-outs: {label} has no blockage in its middle")
    inside = 0
    for master, x, y, orient, status in layout.components.values():
        if x is None or master == settings["macro_master"]:
            continue
        width, height = sizes[master]
        if any(overlaps((x, y, x + width, y + height), box) for box in hard):
            inside += 1
    if inside:
        failures.append(f"keep-outs: {inside} cells lie in placement blockages")


# The finish stage lifts the channel blockages so that fill can close the rows, so
# the strips that they covered are checked instead. Fill must cover part of each
# strip, or the strip is not where the rows are and the check would find nothing.
def check_channel_middles(layout, sizes, spacers, strips, settings, failures, figures):
    fill = [0.0] * len(strips)
    intruders = []
    for name, (master, x, y, orient, status) in layout.components.items():
        if x is None or master == settings["macro_master"]:
            continue
        width, height = sizes[master]
        cell = (x, y, x + width, y + height)
        for index, (label, strip) in enumerate(strips):
            if not overlaps(cell, strip):
                continue
            if master in spacers:
                fill[index] += (min(cell[2], strip[2]) - max(cell[0], strip[0])) * (min(cell[3], strip[3]) - max(cell[1], strip[1]))
            else:
                intruders.append((name, master, label))
    for name, master, label in intruders[:5]:
        failures.append(f"keep-outs: {name} ({master}) lies in the middle of {label}")
    if len(intruders) > 5:
        failures.append(f"keep-outs: {len(intruders)} cells lie in channel middles in all")
    for area, (label, strip) in zip(fill, strips):
        if area == 0:
            failures.append(f"keep-outs: the middle of {label} holds no fill, so its rows were not found")
    strip_area = sum((strip[2] - strip[0]) * (strip[3] - strip[1]) for label, strip in strips)
    figures["channel_middle_fill_pct"] = f"{100 * sum(fill) / strip_area:.1f}" if strip_area else "none"
    figures["channel_middle_cells"] = str(len(intruders))


def check_keepouts(layout, sizes, spacers, boxes, lifted, settings, failures, figures):
    halo = float(settings["macro_halo"])
    halos = [(x1 - halo, y1 - halo, x2 + halo, y2 + halo) for x1, y1, x2, y2, *_ in boxes.values()]
    intruders = 0
    for name, (master, x, y, orient, status) in layout.components.items():
        if master == settings["macro_master"] or x is None:
            continue
        width, height = sizes[master]
        cell = (x, y, x + width, y + height)
        if any(overlaps(cell, box) for box in halos):
            intruders += 1
            if intruders <= 5:
                failures.append(f"keep-outs: {name} lies in a macro halo")
    if intruders > 5:
        failures.append(f"keep-outs: {intruders} cells lie in macro halos in all")

    # Each channel between two facing pin edges keeps its middle free of cells
    clear = float(settings["channel_clear_width"])
    order = sorted(boxes.values())
    strips = []
    for left, right in zip(order, order[1:]):
        if (left[4], right[4]) != ("FN", "N"):
            continue
        middle = (left[2] + right[0]) / 2
        strips.append((f"the channel at x {left[2]:.2f} to {right[0]:.2f}",
                       (middle - clear / 2, left[1], middle + clear / 2, left[3])))
    figures["channels"] = str(len(strips))
    if len(strips) != 2 * len(tcl_list(settings["slice_order"])):
        failures.append(f"keep-outs: {len(strips)} channels between macros, two in each slice group expected")
    if lifted:
        check_channel_middles(layout, sizes, spacers, strips, settings, failures, figures)
    else:
        check_channel_blockages(layout, sizes, strips, settings, failures)

    # The matrix cells stay in their region, which is filled to about the planned density
    if "matrix" not in layout.regions or "matrix" not in layout.groups:
        failures.append("keep-outs: no matrix region")
        return
    region = layout.regions["matrix"]
    outside = 0
    for name in layout.groups["matrix"]:
        master, x, y, orient, status = layout.components[name]
        width, height = sizes[master]
        if x < region[0] - 1e-4 or y < region[1] - 1e-4 or x + width > region[2] + 1e-4 or y + height > region[3] + 1e-4:
            outside += 1
    if outside:
        failures.append(f"keep-outs: {outside} matrix cells lie outside the matrix region")
    area = 0.0
    for master, x, y, orient, status in layout.components.values():
        if master in spacers:
            continue
        width, height = sizes[master]
        if x is not None and overlaps((x, y, x + width, y + height), region):
            dx = min(x + width, region[2]) - max(x, region[0])
            dy = min(y + height, region[3]) - max(y, region[1])
            area += dx * dy
    figures["matrix_region_um"] = f"{region[2] - region[0]:.1f} x {region[3] - region[1]:.1f}"
    density = area / ((region[2] - region[0]) * (region[3] - region[1]))
    figures["matrix_region_density_pct"] = f"{100 * density:.1f}"
    if settings["matrix_density_limit"] and density > float(settings["matrix_density_limit"]):
        failures.append(f"keep-outs: matrix region {100 * density:.1f}% full, ceiling {100 * float(settings['matrix_density_limit']):.0f}%")


def check_pins(layout, settings, failures, figures):
    pin_dir = SETTINGS.parent.parent / "pins"
    die = layout.die
    layers = {
        "south": set(tcl_list(settings["south_pin_layers"])),
        "north": set(tcl_list(settings["north_pin_layers"])),
        "west": set(tcl_list(settings["west_pin_layers"])),
    }
    listed = set()
    for side in ("south", "west", "north"):
        names = [line.split(",")[0] for line in (pin_dir / f"{side}.csv").read_text().splitlines()
                 if line and not line.startswith("#") and not line.startswith("pin,")]
        listed.update(names)
        along = []
        for name in names:
            layer, x, y = layout.pins.get(name, (None, None, None))
            if layer is None:
                failures.append(f"pins: {name} is not placed")
                continue
            edge = {"south": abs(y - die[1]), "north": abs(die[3] - y), "west": abs(x - die[0])}[side]
            if edge > 1.0:
                failures.append(f"pins: {name} is not on the {side} edge")
            if layer not in layers[side]:
                failures.append(f"pins: {name} is on {layer}, the {side} edge takes {sorted(layers[side])}")
            along.append(y if side == "west" else x)
        if any(b <= a for a, b in zip(along, along[1:])):
            failures.append(f"pins: the {side} edge is out of the order of pins/{side}.csv")
        figures[f"{side}_pins"] = str(len(names))
    for name, (layer, x, y) in layout.pins.items():
        if name not in listed and name not in (settings["power_net"], settings["ground_net"]):
            failures.append(f"pins: {name} is in no pin order file")


# Outline, macro places and orientations, and pin places and layers of another
# DEF, such as the released layout that a speed grade must match
def check_reference(layout, reference, settings, failures, figures):
    if [round(v, 3) for v in layout.die] != [round(v, 3) for v in reference.die]:
        failures.append(f"reference: die {layout.die} differs from {reference.die}")
    macros = {name: entry[1:4] for name, entry in reference.components.items() if entry[0] == settings["macro_master"]}
    moved = [name for name, place in macros.items()
             if name not in layout.components or tuple(layout.components[name][1:4]) != place]
    if moved:
        failures.append(f"reference: {len(moved)} of {len(macros)} macros differ in place or orientation, such as {sorted(moved)[0]}")
    pins = [name for name, place in reference.pins.items() if layout.pins.get(name) != place]
    extra = [name for name in layout.pins if name not in reference.pins]
    if pins or extra:
        failures.append(f"reference: {len(pins)} pins differ in layer or place and {len(extra)} are new, such as {sorted(pins + extra)[0]}")
    figures["reference_macros"] = f"{len(macros) - len(moved)} of {len(macros)} in place"
    figures["reference_pins"] = f"{len(reference.pins) - len(pins)} of {len(reference.pins)} in place"


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def check_layers(layout, settings, failures, figures):
    top = max(layer_number(layer) for layer in re.findall(r"M\d+", settings["signal_layers"] + " " + settings["clock_layers"]))
    if top > 7:
        failures.append(f"routing layers: the flow routes up to M{top}, signals stay on M1 to M7")
    for name, (layer, x, y) in layout.pins.items():
        if name in (settings["power_net"], settings["ground_net"]):
            if layer != "M9":
                failures.append(f"supply layers: the {name} pins are on {layer}, not M9")
        elif layer and layer_number(layer) > 7:
            failures.append(f"routing layers: pin {name} is on {layer}")

    straps = {}
    for net, layer, shape, coords in layout.special_wires:
        (x1, y1), (x2, y2) = coords[0], coords[-1]
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        length = (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / layout.units
        if length >= STRAP_MIN_LENGTH_UM:
            straps.setdefault(layer, 0)
            straps[layer] += 1
            if layer not in SUPPLY_LAYERS:
                failures.append(f"supply layers: {net} has a {length:.1f} um strap on {layer}")
    figures["supply_straps"] = ", ".join(f"{layer} {count}" for layer, count in sorted(straps.items()))
    for layer in SUPPLY_LAYERS:
        if layer not in straps:
            failures.append(f"supply layers: no supply wire on {layer}")


# Scan inputs and ports that a net reaches directly or through buffers and
# inverters, each with the number of those cells on the way
def scan_fanout(layout, by_pin, start):
    found = []
    visited = {start}
    queue = collections.deque([(start, 0)])
    while queue:
        net, buffers = queue.popleft()
        for inst, pin in layout.nets[net]:
            if inst == "PIN" or pin == "SI":
                found.append((inst, pin, buffers))
            elif pin == "A" and SCAN_PATH_MASTERS.match(layout.components[inst][0]):
                output = by_pin.get((inst, "Y"))
                if output is not None and output not in visited:
                    visited.add(output)
                    queue.append((output, buffers + 1))
    return found


def check_chains(layout, settings, failures, figures):
    count = int(settings["scan_chain_count"])
    falling = [p.replace("*", ".*") for p in tcl_list(settings["falling_edge_masters"])]
    by_pin = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            by_pin[(inst, pin)] = net
    scan_flops = {name for name, (master, *_) in layout.components.items() if re.match(r"SDF[HL]", master)}
    if not scan_flops:
        failures.append("chains: no scan flops in the design")

    # Repair puts port buffers, rebuffers and hold buffers into the chains after
    # stitching, so every hop is traced through them.
    lengths = []
    buffer_counts = []
    seen = set()
    for chain in range(count):
        net = by_pin.get(("PIN", f"{settings['scan_in_port']}[{chain}]"))
        scan_out = f"{settings['scan_out_port']}[{chain}]"
        flops = []
        buffers = 0
        while net is not None:
            fanout = scan_fanout(layout, by_pin, net)
            following = [(inst, depth) for inst, pin, depth in fanout if pin == "SI"]
            ends = [depth for inst, pin, depth in fanout if inst == "PIN" and pin == scan_out]
            if ends and not following:
                buffers += ends[0]
                break
            if len(following) != 1:
                failures.append(f"chains: chain {chain} splits or ends after {len(flops)} flops, "
                                f"{len(following)} scan inputs follow net {net}")
                break
            inst, depth = following[0]
            buffers += depth
            if inst in seen:
                failures.append(f"chains: {inst} is reached twice")
                break
            seen.add(inst)
            flops.append(inst)
            net = by_pin.get((inst, "QN"))
        else:
            failures.append(f"chains: chain {chain} does not reach {scan_out}")
        kinds = [any(re.match(p, layout.components[f][0]) for p in falling) for f in flops]
        if any(b and not a for a, b in zip(kinds, kinds[1:])):
            failures.append(f"chains: chain {chain} has a falling-edge flop after a rising-edge one")
        lengths.append(len(flops))
        buffer_counts.append(buffers)
    figures["chain_lengths"] = " ".join(str(n) for n in lengths)
    figures["chain_buffers"] = " ".join(str(n) for n in buffer_counts)
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains: lengths {min(lengths)} to {max(lengths)} are not balanced")
    missing = scan_flops - seen
    if missing:
        failures.append(f"chains: {len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", default="build/layout/9_stitch.def")
    parser.add_argument("--floorplan", default="build/layout/1_floorplan.def")
    parser.add_argument("--settings", default=str(SETTINGS))
    parser.add_argument("--reference", help="a DEF whose outline, macros and pins must be matched exactly")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings["tech_lef"], settings["macro_lef"]] + tcl_list(settings["cell_lefs"])
    sizes, spacers = read_lef_sizes(lefs)
    for path in (args.placed, args.floorplan):
        if not pathlib.Path(path).is_file():
            raise SystemExit(f"FAIL: {path} is missing")
    layout = Def(args.placed)
    floorplan = Def(args.floorplan)

    # MODE
    # A filled DEF is told by its fill cells. The finish stage lifts the channel
    # blockages before fill, and only then are the channel middles checked instead.
    fill = sum(1 for master, *_ in layout.components.values() if master in spacers)
    lifted = fill > 0 and not layout.blockages
    if fill == 0:
        print(f"mode: before fill, {len(layout.blockages)} placement blockages, channel blockages checked")
    elif lifted:
        print(f"mode: after fill, {fill} fill and decap cells, placement blockages lifted, channel middles checked for cells")
    else:
        print(f"mode: after fill, {fill} fill and decap cells, {len(layout.blockages)} placement blockages, channel blockages checked")

    failures = []
    figures = {}
    core = check_outline(layout, sizes, settings, failures, figures)
    check_utilization(layout, floorplan, core, sizes, spacers, settings, failures, figures)
    boxes = check_macros(layout, sizes, core, settings, failures, figures)
    check_keepouts(layout, sizes, spacers, boxes, lifted, settings, failures, figures)
    check_pins(layout, settings, failures, figures)
    check_layers(layout, settings, failures, figures)
    check_chains(layout, settings, failures, figures)
    if args.reference:
        if not pathlib.Path(args.reference).is_file():
            raise SystemExit(f"FAIL: {args.reference} is missing")
        check_reference(layout, Def(args.reference), settings, failures, figures)

    for name, value in figures.items():
        print(f"{name}: {' '.join(value) if isinstance(value, list) else value}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
