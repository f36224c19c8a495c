#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"^\s*- (spare_(g\d\d)_\w+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
MARGIN_UM = 1.5  # the boxes are a few microns wide, so they are drawn larger to show at this scale
GROUP_COLOUR = 0x40c0ff
USED_COLOUR = 0xff3030


def spare_cells(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"picture: {path} has no UNITS line")
    units = int(units.group(1))
    return [(name, group, master, int(x) / units, int(y) / units, orient)
            for name, group, master, x, y, orient in SPARE.findall(text)]


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw a layout with its spare groups outlined and the used spares marked.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="layout_def", required=True, help="DEF that places the spare cells")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF for the sizes, repeated")
    parser.add_argument("--used", help="file of spare instances in use, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    cells = spare_cells(args.layout_def)
    if not cells:
        sys.exit(f"picture: no spare cell in {args.layout_def}")
    used = set()
    if args.used:
        used = {line.strip() for line in open(args.used) if line.strip()}
        unknown = used - {name for name, *_ in cells}
        if unknown:
            sys.exit(f"picture: {len(unknown)} used instances are no spares of the DEF, such as {sorted(unknown)[0]}")

    # LAYOUT, DRAWN DIM
    view = lay.LayoutView()
    view.load_layout(args.gds)
    layout = view.active_cellview().layout()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current()
        node.fill_color = 0x303030
        node.frame_color = 0x404040
        node.dither_pattern = 1
        view.set_layer_properties(properties, node)
        properties.next()
    view.max_hier()
    view.zoom_fit()

    boxes = collections.defaultdict(list)
    places = {}
    for name, group, master, x, y, orient in cells:
        if master not in sizes:
            sys.exit(f"picture: no LEF size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[group].append(db.DBox(x, y, x + width, y + height))
        places[name] = (x + width / 2, y + height / 2)

    # GROUP OUTLINES AND LABELS
    markers = []
    for group, parts in sorted(boxes.items()):
        box = parts[0]
        for part in parts[1:]:
            box += part
        outline = box.enlarged(db.DVector(MARGIN_UM, MARGIN_UM))
        marker = lay.Marker(view)
        marker.set(outline)
        marker.color = GROUP_COLOUR
        marker.frame_color = GROUP_COLOUR
        marker.line_width = 2
        marker.dither_pattern = 1
        markers.append(marker)
        label = lay.Marker(view)
        label.set(db.DText(group, db.DTrans(outline.left, outline.top + 0.5)))
        label.color = GROUP_COLOUR
        label.frame_color = GROUP_COLOUR
        markers.append(label)
        print(f"picture: {group} {len(parts)} cells, box ({box.left:.2f} {box.bottom:.2f}) ({box.right:.2f} {box.top:.2f})")

    # USED SPARES
    for name in sorted(used):
        x, y = places[name]
        marker = lay.Marker(view)
        marker.set(db.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))
        marker.color = USED_COLOUR
        marker.frame_color = USED_COLOUR
        marker.dither_pattern = 0
        markers.append(marker)
        print(f"picture: used {name} at ({x:.3f}, {y:.3f})")

    box = layout.top_cell().dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {len(boxes)} groups outlined, {len(used)} used spares marked")


if __name__ == "__main__":
    main()
