# Layout picture of a DEF through KLayout
import argparse
import json

import klayout.db as db
import klayout.lay as lay

# fill, frame and dither pattern by layer name: cell outlines, macros and keep-outs
STYLES = {
    "OUTLINE": (0x4a78c0, 0x4a78c0, 1),
    "M4.OBS": (0x686868, 0x909090, 0),
    "PLACEMENT_BLK": (0xd8c060, 0xd8c060, 3),
}

# the routed block: signal wires of each routing layer, the lower layers dotted and drawn first,
# and the macros; the supply straps, which would cover the whole block at this size, are left out
ROUTED_STYLES = {
    "M2": (0x2850a0, 0x2850a0, 3),
    "M3": (0x30a060, 0x30a060, 3),
    "M4": (0xc0a030, 0xc0a030, 2),
    "M5": (0xc05050, 0xc05050, 2),
    "M6": (0xa060c0, 0xa060c0, 0),
    "M7": (0xe0e0e0, 0xe0e0e0, 0),
    "M4.OBS": (0x505050, 0x808080, 0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--routed", action="store_true", help="draw the wires instead of the cells")
    args = parser.parse_args()
    styles = ROUTED_STYLES if args.routed else STYLES

    kit = json.load(open(args.kit))
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [kit["tech_lef"]] + kit["cell_lefs"] + [kit["rvt_cell_lef"]] + kit["macro_lefs"]
    config.read_lef_with_def = False
    config.produce_cell_outlines = not args.routed
    config.special_routing_suffix = ".SUPPLY"
    config.special_routing_datatype = 7
    config.cell_outline_layer = "OUTLINE"
    # The kit's LEF macros name a FOREIGN cell, and KLayout would then wait for its GDS.
    config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("grid-visible", "false")
    view.set_config("background-color", "#000000")
    cellview = view.load_layout(args.def_file, options, True)
    layout = view.cellview(cellview).layout()
    view.clear_layers()
    names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    for name in styles:
        if name not in names:
            raise SystemExit(f"picture: no layer {name} in {args.def_file}")
        info = layout.get_info(names[name])
        fill, frame, pattern = styles[name]
        node = lay.LayerProperties()
        node.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, box, False)


if __name__ == "__main__":
    main()
