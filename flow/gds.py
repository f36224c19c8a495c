#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

import klayout.db as db

SETTINGS = pathlib.Path(__file__).resolve().parent / "settings.tcl"
PICTURE_COLOURS = [0x4060FF, 0x40C040, 0xFF4040, 0xFFC000, 0xFF40FF, 0x40E0E0, 0xFFFFFF, 0xA0A0A0]
SETTING_NAMES = ["tech_lef", "cell_lefs", "macro_lef", "klayout_technology", "klayout_layer_properties",
                 "cell_gds_files", "gds_allow_empty", "picture_layers"]


def read_settings(path, names):
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("FLOW_HOME is not set, so the flow settings cannot be read")
    script = f"source {{{path}}}\n" + "".join(f'puts "{name}\\t[join ${name} \\v]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.split("\n"):
        name, _, value = line.partition("\t")
        if name:
            settings[name] = value.split("\v")
    return settings


def read_def(def_path, technology_path, lef_paths):
    technology = db.Technology()
    technology.load(technology_path)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology's own LEF path counts from the DEF's folder, so every LEF is
    # named here by its full path instead.
    config.lef_files = [str(pathlib.Path(path).resolve()) for path in lef_paths]
    config.read_lef_with_def = False
    # Cells come in as empty shells, to be filled from the kit's GDS.
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_path, options)
    return layout, config.layer_map.to_string()


def layer_index(layout, layer_map, name):
    match = re.search(rf"^{re.escape(name)} : (\d+)/(\d+)$", layer_map, re.M)
    if not match:
        return None
    return layout.layer(int(match.group(1)), int(match.group(2)))


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cell layouts into one GDS")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture", help="PNG of the merged layout")
    parser.add_argument("--picture-width", type=int, default=1200)
    args = parser.parse_args()
    settings = read_settings(SETTINGS, SETTING_NAMES)

    lefs = settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lef"]
    layout, layer_map = read_def(args.def_path, settings["klayout_technology"][0], lefs)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"{args.def_path} has no cell {args.top}")

    # CELL LAYOUTS
    # Each cell of the DEF is an empty shell of the same name, so reading the kit's
    # GDS into the same layout fills it.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in settings["cell_gds_files"]:
        layout.read(path, gds_options)

    # Only the cells under the top stay
    used = set(top.called_cells()) | {top.cell_index()}
    for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
        if cell_index not in used:
            layout.delete_cell(cell_index)

    allowed = re.compile(settings["gds_allow_empty"][0])
    empty = []
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if cell.is_empty():
            if allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout in the kit and stays an empty cell")
            else:
                empty.append(cell.name)
    if empty:
        raise SystemExit(f"no layout for {len(empty)} cells, first {sorted(empty)[0]}")

    # PINS
    # The DEF's pins come in on the pin datatype. They are copied onto the drawn
    # metal too, so that the decks trace every port into its wire.
    copied = 0
    for metal in [f"M{index}" for index in range(1, 10)]:
        pin = layer_index(layout, layer_map, f"{metal}.PIN")
        drawn = layer_index(layout, layer_map, metal)
        if pin is None or drawn is None:
            continue
        for shape in top.shapes(pin).each():
            top.shapes(drawn).insert(shape)
            copied += 1
    if copied == 0:
        raise SystemExit("no pin shapes found in the DEF")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: {args.out}, {len(used) - 1} cells under {args.top}, {copied} pin shapes copied onto metal")

    # PICTURE
    # The signal layers alone, each as outlines in a colour of its own on black,
    # since cell outlines, implants and the supply mesh hide the wiring.
    if args.picture:
        import klayout.lay as lay
        view = lay.LayoutView()
        view.load_layout(args.out)
        view.load_layer_props(settings["klayout_layer_properties"][0])
        colours = {}
        for name, colour in zip(settings["picture_layers"], PICTURE_COLOURS):
            info = layout.get_info(layer_index(layout, layer_map, name))
            colours[(info.layer, info.datatype)] = colour
        properties = view.begin_layers()
        while not properties.at_end():
            node = properties.current()
            colour = colours.get((node.source_layer, node.source_datatype))
            node.visible = colour is not None
            if colour is not None:
                node.fill_color = colour
                node.frame_color = colour
                node.dither_pattern = 1
            view.set_layer_properties(properties, node)
            properties.next()
        view.set_config("background-color", "#000000")
        view.max_hier()
        view.zoom_fit()
        box = top.dbbox()
        height = round(args.picture_width * box.height() / box.width())
        view.save_image(args.picture, args.picture_width, height)
        print(f"gds: picture {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
