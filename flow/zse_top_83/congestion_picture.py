#!/usr/bin/env python3
"""Overflowing gcell edges of a global route over the compact top's macros and spare cells."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import congestion_map  # noqa: E402

LAYERS = {"outline": (4, "#404040"), "macro": (1, "#9a9a9a"), "spare": (2, "#1f5fd0"), "overflow": (3, "#e02020")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", help="congestion report; none means no overflow")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    macros = congestion_map.lef_macros(args.lef)
    dbu, die, components, _ = congestion_map.read_def(args.def_file)
    edges = congestion_map.read_report(args.report)

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("congestion")
    index = {name: layout.layer(number, 0) for name, (number, _) in LAYERS.items()}

    def box(x1, y1, x2, y2):
        return db.DBox(x1, y1, x2, y2)

    x1, y1, x2, y2 = die
    for side in (box(x1, y1, x2, y1 + 3), box(x1, y2 - 3, x2, y2), box(x1, y1, x1 + 3, y2), box(x2 - 3, y1, x2, y2)):
        top.shapes(index["outline"]).insert(side)
    for name, (master, x, y, _) in components.items():
        size = macros.get(master, {}).get("size")
        if size is None:
            continue
        if master in (congestion_map.SRAM, congestion_map.PARTITION):
            top.shapes(index["macro"]).insert(box(x, y, x + size[0], y + size[1]))
        elif name.startswith("spare_"):
            # Drawn at least 4 um wide, so that a cluster shows at the width.
            top.shapes(index["spare"]).insert(box(x - 1.5, y - 1.5, x + size[0] + 1.5, y + size[1] + 1.5))
    for edge in edges:
        top.shapes(index["overflow"]).insert(box(edge["x"] - 3.45, edge["y"] - 3.45, edge["x"] + 3.45, edge["y"] + 3.45))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    for name, (number, colour) in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if name == "macro" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(box(*die).enlarged(10, 10))
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.image, args.width, height)
    print(f"{args.image}: {len(edges)} overflowing edges")


if __name__ == "__main__":
    main()
