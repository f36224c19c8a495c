#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLACED = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)


def components(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    return {name: (master, int(x) / units, int(y) / units) for name, master, x, y in PLACED.findall(text)}, units


def main():
    parser = argparse.ArgumentParser(description="Draw a layout with the cells that an ECO added marked.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="final_def", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    start, _ = components(args.start_def)
    final, _ = components(args.final_def)
    added = {name: place for name, place in final.items()
             if name not in start and not place[0].startswith(("FILLER", "DECAP", "TAPCELL"))}
    if not added:
        sys.exit("picture: no added cell found")

    # Layout drawn dim, each added cell as a red square of 4 um, so that it shows at this scale.
    view = lay.LayoutView()
    view.load_layout(args.gds)
    view.set_config("background-color", "#000000")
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
    markers = []
    for name, (master, x, y) in sorted(added.items()):
        marker = lay.Marker(view)
        marker.set(db.DBox(x - 2.0, y - 2.0, x + 2.0, y + 2.0))
        marker.color = 0xff3030
        marker.frame_color = 0xff3030
        marker.line_width = 2
        marker.dither_pattern = 0
        markers.append(marker)
        print(f"picture: {master} {name} at ({x:.3f}, {y:.3f})")
    box = view.active_cellview().layout().top_cell().dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {len(added)} added cells marked")


if __name__ == "__main__":
    main()
